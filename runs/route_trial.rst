Trial global route
==================

The current placement was routed globally with ``flow/run.sh global_route`` on
M2 to M7, with the platform's layer adjustment of 0.25 and ten congestion
iterations. It took 11 min 35 s. Overflow is low and sits at the banks' pin
edges and over the banks, not inside the channels, which are 42.85 um wide at
this size::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1953505       1029164           52.68%             1 /  0 /  9
    M3             2618421       1284007           49.04%             0 /  0 /  0
    M4             2010238        925078           46.02%             1 /  0 / 12
    M5             2076613        691031           33.28%             0 /  1 /  1
    M6             1454070        524567           36.08%             1 /  0 / 14
    M7             1465298        203454           13.88%             0 /  0 /  0
    Total         11578145       4657301           40.22%             3 /  1 / 36
    [INFO GRT-0018] Total wirelength: 3190643 um

Of the 36 overflowing gcells, each over by one track, 12 lie in the south band
just below B3 (x = 158.5 to 164.7 um, y = 50 to 72 um), 2 on B3's pin edge, 10
in one horizontal row over B3 at y = 107.7 um, 3 on the east edge of B2, 7 at or
beside the north mouths of channels 1 and 2 (y = 160.7 to 163.0 um) and 2
elsewhere in the south band. The horizontal demand across the banks can use only
M6 there, because the banks block M1 to M4. In ``groute.png`` the macros are
blue, the cell density is grey in 2 um tiles and each overflowing gcell is red,
drawn 3 um wider than it is.

With global-route parasitics, WNS is -1251.4 ps and TNS -12,765 ns at the slow
corner, against -932.3 ps and -8,793 ns from placement estimates.

Not run: the 50 congestion iterations of the default (stopped at 12 of 50 after
20 minutes in an earlier attempt), detailed routing and its violations.
