Trials on stage correlation and the clock tree
=============================================

Release run ``r2`` read -0.96 ps after placement, -52.79 ps after the tree,
-680.65 ps at global route, -45.30 ps inside the repair after global route
and -311.48 ps once every net was routed again, and -431.67 ps at sign-off.
No stage predicted the next. These trials rebuilt ``r2``'s database from the
same netlist (RTL 923ee9f, the flow of 2af667b, which gives the same stage
figures as ``r2`` to the hundredth of a picosecond) and followed the same
endpoints through the stages. Sign-off's extraction was not part of them:
the machine was replaced after ``r2`` and no routed database of this netlist
exists now, so the last column of the study is the global route.

Worst paths through the stages
-------------------------------

The 20 worst setup endpoints at global route (all in the queue manager) and
the worst endpoint of each of the next eight pairs of units were timed at
the slow corner on three databases: the tree stage's (placement estimate,
with the tree's M5 wire setting), the global route of ``r2``'s flow, and the
same tree routed with ``-resistance_aware`` (trial ``g1``). Means over the
20 worst endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route, ``r2``
     - Global route, ``g1``
   * - Slack
     - 5.2
     - -548.8
     - 33.5
   * - Launch clock arrival
     - 573.8
     - 670.5
     - 564.0
   * - Capture clock arrival
     - 483.8
     - 502.1
     - 476.2
   * - Data delay
     - 841.5
     - 1,321.2
     - 813.9
   * - Of which wire
     - 110.3
     - 428.2
     - 57.0

The data paths kept their cells from stage to stage. What moved them was the
wire: on ``r2``'s global routes a single net into a credit register took up
to 450 ps. The global router had assigned layers by congestion alone, and
left the long nets on M2 to M4 (M2 52.3% and M7 11.9% used). The launch
clock moved as well, by about 100 ps, where the registers' clock nets took
the same low layers; the capture side moved by about 20 ps. With the
layers assigned by resistance, the long nets climb to M6 and M7 (M2 49.5%,
M6 39.3%, M7 18.2%), the wire delay falls below the placement estimate, and
the clock arrivals stay within 10 ps of the tree stage's. The bank read path
into the egress read buffers (``u_egress1.g_word[7].word[85]``) went from
-286.0 ps to +168.1 ps, and the worst ingress write into a bank
(``u_bufmgr.u_bank1.u_macro``) from -399.1 ps to +36.0 ps.

.. list-table:: Global route of r2's tree, slow corner, no repair
   :header-rows: 1

   * - Trial
     - Router options
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Wire (um)
     - Router time
   * - ``r2``'s flow
     - congestion only
     - -680.65
     - -654.00
     - -79.87
     - 3,055,191
     - 10 min 49 s at 8 threads
   * - ``g1``
     - ``-resistance_aware``
     - -56.92
     - -6.32
     - -2.21
     - 2,981,904
     - 18 min 45 s at 4 threads, loaded machine
   * - ``g2``
     - ``-resistance_aware -critical_nets_percentage 10``
     - -56.92
     - -6.32
     - -2.21
     - 2,981,904
     - 19 min 41 s

``g2`` gave the same routes as ``g1``. Both had no overflow. The global
route stage now assigns layers by resistance (6380e0d).

Repair after global route
-------------------------

In ``r2`` the repair after global route reached -45.30 ps on its own
estimate, and then every net was routed again, which moved nets that repair
had left alone and gave -311.48 ps. Trial ``rr`` ran the changed stage on
``g1``'s routes: the global router follows repair through
``global_route -start_incremental`` and routes only the changed nets at
``-end_incremental``.

::

   == global route, before repair     worst slack max -46.90   tns max -2700.15   slew violators: 2482
   == after electrical repair         worst slack max -46.90   slew violators: 90
   == after setup repair              worst slack max -14.26   tns max -38.80
   == after hold repair               worst slack min 5.00
   [INFO GRT-0009] rerouting 5461 nets.
   worst slack max -21.35   worst slack min -3.77   tns max -65.86

Repair and the new routes now agree within 7 ps. Two weaknesses of this
trial were found in its log. The router, loaded from the saved guides, held
no route of the unchanged nets (its congestion report after the incremental
route counted 2.19% of the capacity, the changed nets alone), so the changed
nets were routed as if the rest of the layout were empty. And
``optimize_mirroring`` mirrored 80,347 cells whose pins the router does not
see move; the stage no longer mirrors. Running the global router once more at
the stage's start, so that it held every route, was tried on ``k3``'s tree:
the stage then routed 77,105 nets again after a repair of about 2,000 cells
and went from -4.02 ps in the stage to -117.45 ps (TNS -7.67 ns) on the new
routes. The stage went back to the router loaded from the saved guides
(6113893). Run ``n1`` (run_n1.rst) still routed 76,521 nets again that way,
since legalizing the hold buffers moved their neighbours, and ended 27 ps
below its own estimate, so the overflow that its router reports counts only
the rerouted nets, and detailed routing remains the test of the rest.

Clock gates
-----------

The tree builder puts the 122 clock gates on a tree of their own, in
clusters of four within 176 um, balances it against the register tree with
chains of eight delay buffers at the root, and builds a tree under each gate.
At ``g1``'s global route the free leaves arrive at 560.8 ps on average, the
gated branches' means spread from 496.7 to 619.4 ps, and register arrivals
spread over 121 ps between their 1st and 99th percentiles.

``-balance_levels`` (trial ``c1``) gave the same tree as without it (trial
``c0``, -256.85 ps after the tree without repair in both). Trial ``k3``
clones each gate for every group of at most 12 of its loads within 30 um,
places the copy at the group's centre with the gate's enable, test enable
and clock, and gives the tree builder the two root nets only, so that no
tree is built below a copy (2,474 copies). Trials ``k1`` and ``k2`` of the
last session cloned the same way but let the tree builder build below each
copy, which left the copies' clock pins at about 368 ps against about 582 ps
at their registers; they were stopped with the machine before global route.

.. list-table:: Register clock arrivals at global route, slow corner
   :header-rows: 1

   * - Figure (ps)
     - ``g1`` (``r2``'s tree)
     - ``k3`` (cloned gates)
   * - Median arrival
     - 558.4
     - 448.0
   * - 1st to 99th percentile
     - 493.0 to 614.5
     - 422.3 to 490.6
   * - Free leaves, mean
     - 560.8
     - 442.2
   * - Gated branches, range of means
     - 496.7 to 619.4
     - 440.3 to 481.3
   * - Bank to flop skew after the tree
     - \-
     - 6.7 to 24.6
   * - WNS, TNS at global route, no repair after it
     - -56.92, -6.32 ns
     - -63.29, -15.45 ns

``k3`` balances gated and free leaves within 40 ps and takes 110 ps off the
insertion, which also takes the 5% OCV of that part off every path that does
not share it. Its clock gates' own clock pins now arrive about 170 ps before
their registers (the copy's delay into its 12 loads), which costs the enable
paths that time: the tree stage reported a setup skew of 170.55 ps on
``u_ingress5.u_word_gate.u_icg_leaf16``. That, and the enable nets, which
now reach about 20 copies each, account for the lower TNS at global route.
The flow takes ``k3``'s tree (6380e0d). Run ``n1`` measured it with repair
and on the RTL of the timing changes, beside ``n1b`` with ``r2``'s tree, and
ended 55 ps better than ``n1b`` on the repaired global route (run_n1.rst).

What was not run
----------------

Detailed routing and sign-off's extraction of any of these trials, the
clock slew at TT and the port-register skew of ``k3`` at every corner (the
flow's clock report reads them on ``n1``), while the timing-driven
global placement of trial ``tp1`` is recorded in run_n1.rst.
