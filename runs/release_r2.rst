Release run r2: make signoff from a clean clone
===============================================

Run ``r2`` is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit dde51c3, whose build folder started empty on a new machine. It is
the first run of the egress scheduler's changes against the ``tvalid`` gaps
(2c4b67f) and of the router's bound of 12 iterations from the start. The flow
is the one of ``r1`` (`release_r1.rst`_). Stages ran at 8 threads and the
detailed route at 12.

.. list-table:: Stage times and results, slow corner, estimated parasitics, against r1
   :header-rows: 1

   * - Stage
     - Time
     - r2
     - r1
   * - synthesis
     - 8 min
     - 207,745 cells, 39,971 um2 with the macros
     - 208,226 cells
   * - floorplan to global placement
     - 3 min
     - \-
     - \-
   * - scan stitch, electrical and setup repair
     - 15 min
     - WNS -0.96 ps (-315.43 ps before repair), 44,660 um2, 54% utilization
     - WNS -56.38 ps
   * - clock tree and its repair
     - 16 min
     - WNS -52.79 ps, TNS -5.50 ns, hold +1.24 ps, 1,553 hold buffers,
       46,338 um2; bank-to-flop skew 3.5 to 24.6 ps
     - WNS -99.42 ps, hold +0.65 ps, 5,371 hold buffers; skew 6.7 to
       29.8 ps
   * - global route
     - 14 min
     - no overflow (38.13% usage); WNS -680.65 ps, TNS -654.0 ns, hold
       -79.87 ps; 4,260 slew misses
     - no overflow (37.17%); WNS -283.54 ps, hold -62.69 ps
   * - repair after global route
     - 35 min
     - in the stage -45.30 ps and hold +5.00 ps (2,054 hold buffers, 58
       slew misses); on the new global routes -311.48 ps, TNS -190.3 ns,
       hold -59.66 ps, no overflow (38.38%), 46,930 um2
     - in the stage -58.40 ps; on the new global routes -214.40 ps, TNS
       -55.8 ns, hold -82.35 ps
   * - detailed route
     - 4 h 15 min
     - no violation after iteration 12, the last that the bound allows;
       peak memory 44.9 GB
     - 3 h 30 min, no violation after iteration 9

Bank-to-flop clock skew (DR-11), from the tree stage's report at placement
parasitics, with the SRAMs' clock pins on leaf buffers of their own::

   macro                    leaf_copied                    macro_ps regs_ps skew_ps
   u_bufmgr.u_bank0.u_macro clkbuf_leaf_289_core_clk_regs  586.0    576.2   9.8
   u_bufmgr.u_bank1.u_macro clkbuf_leaf_238_core_clk_regs  561.3    551.6   9.7
   u_bufmgr.u_bank2.u_macro clkbuf_leaf_232_core_clk_regs  553.1    545.5   7.7
   u_bufmgr.u_bank3.u_macro clkbuf_leaf_382_core_clk_regs  576.4    559.7  16.7
   u_bufmgr.u_bank4.u_macro clkbuf_leaf_394_core_clk_regs  572.2    560.4  11.8
   u_bufmgr.u_bank5.u_macro clkbuf_leaf_565_core_clk_regs  567.6    564.1   3.5
   u_bufmgr.u_bank6.u_macro clkbuf_leaf_543_core_clk_regs  591.5    579.2  12.2
   u_bufmgr.u_bank7.u_macro clkbuf_leaf_511_core_clk_regs  577.2    571.8   5.4
   u_bufmgr.u_link.u_macro  clkbuf_leaf_5_core_clk_regs    607.9    583.3  24.6
   u_lookup.u_map.u_macro   clkbuf_leaf_338_core_clk_regs  610.4    595.4  15.0
   u_lookup.u_route.u_macro clkbuf_leaf_338_core_clk_regs  612.4    595.4  17.0
   u_qmgr.u_desc.u_macro    clkbuf_leaf_2_core_clk_regs    600.9    578.7  22.2

Placement and the tree came out better than in ``r1`` (setup -0.96 ps against
-56.38 ps placed, 1,553 hold buffers against 5,371 after the tree), but the
global-route estimate is far worse (-680.65 ps against -283.54 ps), with 4,260
slew misses that the placement estimate did not show. Electrical repair took
setup to -331.00 ps and 268 slew misses, and setup repair to -45.30 ps, as in
``r1``. On the new global routes the repaired design reads -311.48 ps, 97 ps
worse than ``r1``. The largest setup skew at global route is again between an
ingress's clock gate and its registers::

   Clock core_clk
    675.74 source latency u_ingress2.bnd_valid$_SDFFE_PP0P_/CLK ^
   -278.41 target latency u_ingress2.u_clock_gate.u_icg/CLK ^
     28.00 clock uncertainty
    -14.30 CRPR
   --------------
    411.02 setup skew

A separate timing session on the tree's database, with the platform's clock
wire resistance in place of M5's, reads -102.45 ps, and 808 of its 1,510
failing endpoints run from ``u_ingress1`` into the buffer manager, the worst
from ``u_ingress1.wr_level[2]`` to bank 5's write data.

The router's violations after each of its iterations, numbered from 0 as in
its log and reports (``route_drc.rpt-N.rpt``), against ``r1``::

   iteration      0        1       2      3      4    5   6   7   8   9   10  11  12
   r2          141,456  23,960  22,669  1,366  328  183  89  63  28  27  12  12   0
   r1          137,944  23,978  22,358  1,201  134   29  14  13  13   0

Iterations 0 to 2 took 63, 60 and 51 minutes, as in ``r1``. From iteration 3
on, ``r2`` converges more slowly (183 violations after iteration 5 against
29), and its last violations (six metal spacing, three end-of-line keep-out,
one cut spacing, one end-of-line spacing and one short after iteration 11)
were cleared only by iteration 12, the last of the bound of 12 set in
3623c48. The router took 4 h 7 min by its own count and peaked at 44.9 GB,
with the 24 GB swap file unused.

The picture is the routed database (``flow/run.sh picture`` on
``5_2_route.odb``): macros in blue, cell density in grey, and no congested
gcell. The tables sit in the north-west corner, the regfiles in the
south-west corner and the bank row across the middle.

.. image:: r2_routed.png

Final stage, views and whole sign-off
-------------------------------------

The final stage, the views, the clock report, the feed points, the whole
sign-off with ``--record`` and the project's own checks ran in the same build
folder in a later session, from the saved ``5_2_route.odb`` (main at 2d20d04,
whose stage hashes equal those of dde51c3). The final stage (fill,
extraction, netlist and GDS) took 11 minutes; the whole sign-off 3 h 31 min
at ``-j 8``, most of it in the timing audits at SS (about an hour a mode) and
the routing check.

Sign-off verdict::

   SIGNOFF FAIL hornbill_bap (not signed off): 20 passed; failed: crossings,
   routing, lvs, record; open: size, slack, clocks, electrical; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults

The four failed stages fail only on pending rows that no longer match a
miss: the core reset synchronizer's crossings, the one short and the rule
markers of ``f1``, and the missing record row. ``r2`` has none of these
misses, and the rows are removed from signoff/pending after this run. The
lock stage is not applicable in the clone, which has no locked limits beside
it; the limits in signoff/ are the locked ones (CI's lock stage compares
them). The open stages, with their figures (also in signoff/pending):

.. list-table:: Misses of the whole sign-off of r2
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - -431.67 ps, 6,494 of 70,708 endpoints, TNS -444.5 ns
     - -201.68 ps, 495
     - -71.03 ps, 17
   * - hold, func and shift
     - -11.13 ps, 16 of 70,703
     - -35.01 ps, 165
     - -55.02 ps, 384
   * - slew, both modes
     - 1,771 pins, worst 0.981 ns
     - 763
     - 616
   * - capacitance, both modes
     - 1 pin, 57.51 fF against 46.08 fF
     - 1
     - 1
   * - port skew, core_clk
     - 91.4 ps against 47.15 ps, 1,139 of 3,046
     - 81.0 ps, 815
     - 74.7 ps, 675
   * - clock slew
     - \-
     - 114.86 ps against 60 ps, 24 of 34,579 clock pins
     - \-

Size: 183,930 logic cells, buffers and ties aside, against at most 150,000.
Passed, among others: design, bench, coverage, equiv, gatesim, drc (188 of
936 windows, as the command draws them), mutants (two survivors, below),
rtl, parasitics, corners, power (146.11 mW), exceptions, constrained, sdc,
grid, ir (1.99% on VDD, 2.26% on VSS), macros and goals.

The worst setup path runs from ``u_qmgr.bus_addr[5]`` through a chain of
decode buffers into the credit registers, with two buffers of about 200 and
250 ps on long wires::

   616.91 ^ u_qmgr.bus_addr[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   969.98 v _302981_/Y (BUFx5_ASAP7_75t_SL)
  1168.85 v _302982_/Y (BUFx3_ASAP7_75t_SL)
  1464.76 v _302983_/Y (BUFx6f_ASAP7_75t_SL)
  1882.06 v u_qmgr.credit[0][93]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
  -431.67   slack (VIOLATED)

Of the 6,494 setup misses at SS (a timing session of its own on sign-off's
database and SS parasitics), 1,625 end inside the queue manager, 649 run
from ingress 5 into the banks' write data, 2,859 from the buffer manager
into the six egresses, 654 end on macro pins and 27 on clock gate enables.

Mutant survivors, which needed better tests (what followed is in
`mutant_survivors.rst`_):

- survivor 12: ``rtl/bap_sram_bank.sv`` line 10, bank 4's write enable stuck
  at 1 at the macro;
- survivor 92: ``rtl/bap_ingress.sv`` line 1055, ``if (start)`` inverted in
  the logic of ``u_ingress1.next_valid``.

The project's checks after the sign-off, on ``6_final.odb``: reset X pass
(512 feedthrough data bits stay unknown after reset, as the check allows
for data outputs); scan shift pass, 16 chains (15 of 2,298 or 2,299 flops on
``core_clk``, one of 95 on ``hclk``), every one of 34,579 scan flops on a
chain; layout targets pass: utilization 52.39% (57.02% with repair and tree
cells), SLVT 13.45% of 233,786 placed cells, 4.68 times the estimate of
50,000. The clock report at SS: core_clk insertion 410.5 to 657.4 ps (mean
544.6 ps), hclk 101.5 to 107.9 ps; 9,612 hold buffers in all, 420, 51, 49
and 42 in channels 0 to 3.

``make signoff`` rewrote signoff/feed_points.toml with the same points and a
header that names ``6_final.odb`` as its source; that header is committed.
runs/signoff.csv is the record that this run wrote.

.. _release_r1.rst: release_r1.rst
.. _mutant_survivors.rst: mutant_survivors.rst
