Release run r7: the change set with the egress start mend
=========================================================

Run ``r7`` lays out the RTL of b93c4ff, which adds the egress start mend (a
complete packet of a remapped queue no longer pauses after its second beat)
to the change set of ``r6`` (release_r6.rst). Its clone was taken from branch
fix-drain-pause at c648a04, whose RTL and ``design.json`` equal those of main
from b93c4ff on, and synthesis and placement ran there by ``flow/run.sh synth``
and ``flow/run.sh place`` at four threads, beside ``r6``'s detailed route.
The clone was then moved to main at 51d463a, and ``FLOW_THREADS=4 make
signoff JOBS=4 SIGNOFF_ARGS=--record`` found every stage through the setup
repair on the placed database up to date by its hash and went on from the
clock tree. Stages run at four threads and the detailed routes at 12, since
``r6``'s routed repair and sign-off share the machine.

.. list-table:: Stage results, slow corner, placement estimate unless stated
   :header-rows: 1

   * - Stage
     - Time
     - r7
     - r6
   * - synthesis
     - 12 min
     - 215,176 cells, 41,005 um2
     - 214,574 cells, 40,941 um2
   * - floorplan to scan stitch
     - 6 min
     - \-
     - \-
   * - electrical repair and legalization
     - 3 min
     - WNS -304.26 ps; utilization 53.73% of the scan netlist, taps and
       macros (floorplan check 20 passed, 1 open)
     - -246.06 ps; 53.65%
   * - setup repair
     - 25 min
     - WNS -33.89 ps, TNS -0.03 ns, 1,048 endpoints failing after the first
       pass; 45,861 um2
     - -2.45 ps, TNS -0.002 ns; 45,824 um2
   * - clock tree and its repair
     - 37 min
     - WNS -49.14 ps, TNS -5.15 ns, hold -4.70 ps, 3,354 hold buffers;
       47,682 um2
     - -21.70 ps, TNS -0.80 ns, hold -5.71 ps, 5,311 hold buffers;
       47,676 um2
   * - global route
     - 21 min
     - no overflow (36.70% usage); WNS -46.32 ps, TNS -11.20 ns, hold
       -6.57 ps
     - no overflow (36.91%); -35.38 ps, TNS -7.02 ns, hold -15.17 ps

After the setup repair one endpoint fails: scheduler 3's ``rd_urgent``, from
its own ``rd_bank[0]`` through bank 0's read pick and the urgent-read
selection (-33.89 ps, a timing session of its own on ``3_3_placed.odb``).
Every other core_clk endpoint has slack of 0 or more, the next being bank 0's
chip enable at -0.07 ps.

The tree stage took 37 minutes at four threads beside ``r6``'s routed repair
(``r6``: 21 minutes at eight). Its hold repair inserted 3,354 buffers against
5,311 in ``r6``, and its setup ends 27 ps lower.

The global route ended at 09:48, and the repair after it was running at
landing, which ends the run. The build folder holds every stage through the
global route.

A later session found the build folder kept and ran ``FLOW_THREADS=4 make
signoff JOBS=4 SIGNOFF_ARGS=--record`` again in the same clone, pulled to
0c79a19, whose changes touch only the routed repair and records. Every stage
through the global route was up to date by its hash, and the repair after
global route ran from 11:24 to 11:41.

.. list-table:: Repair after global route, r7, global-route estimate
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Pins over the slew limit
     - Cells
   * - before repair
     - -39.92 ps
     - -4.28 ns
     - -6.76 ps
     - 1,752
     - \-
   * - late clock branches to SLVT
     - -39.92 ps
     - -4.28 ns
     - -6.76 ps
     - 1,752
     - 238 clock cells
   * - electrical repair
     - -39.92 ps
     - -4.17 ns
     - -6.76 ps
     - 164
     - 489 buffers in 469 nets, 115 resized
   * - setup repair
     - +8.24 ps
     - 0
     - -6.76 ps
     - 164
     - 23 buffers added, 5 removed, 1,053 resized (976 of them to another Vt)
   * - hold repair
     - +8.24 ps
     - 0
     - +5.00 ps
     - 164
     - 261 hold buffers
   * - changed nets routed again
     - -6.27 ps
     - -0.08 ns
     - +5.12 ps
     - worst 655.32 ps at ``_309145_/B3`` (count not reported)
     - no overflow; 47,810 um2 (58%)

The detailed route ran from 11:41 to 15:20 at 12 threads and ended with no
violation after its tenth iteration (the ninth with stubborn tiles).
``check_antennas`` found no net or pin violation. Pin access took 10 minutes
and routing 3 h 26 min, with a peak of 45.7 GB. A pin access trial and two timing
trials on ``r6`` (runs/trials_routed_repair.rst) ran beside it in its first
hour, and small trials on gcd later.

.. list-table:: Violations after each iteration, r7 (r6 below)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 123,104
     - 24,038
     - 21,785
     - 1,004
     - 125
     - 41
     - 21
     - 20
     - 20
     - 0
   * - Time (min)
     - 66
     - 50
     - 41
     - 17
     - 6
     - 3
     - 5
     - 5
     - 5
     - 8
   * - ``r6``
     - 123,243
     - 24,520
     - 22,767
     - 971
     - 106
     - 16
     - 6
     - 6
     - 0
     - \-

The picture (runs/r7_routed.png, ``flow/run.sh picture`` on
``5_2_route.odb``) shows no congested gcell.

The repair on the routed database started at 15:21 with the stage as changed
at 3bca729 (runs/trials_routed_repair.rst).

.. list-table:: Routed repair of r7, both corners loaded, extracted parasitics
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Pins over the slew limit
     - Cells
   * - before repair
     - -153.96 ps
     - -26.46 ns
     - -14.65 ps
     - 695 (and one over the capacitance limit)
     - \-
   * - electrical repair
     - -153.96 ps
     - -23.08 ns
     - -14.65 ps
     - 321
     - 468 buffers in 408 nets, 64 resized
   * - setup repair
     - -0.75 ps
     - -0.75 ps
     - -14.65 ps
     - 314
     - 32 buffers added, 6 removed, 1,842 resized (1,666 of them to another
       Vt), pins swapped on 29 cells
   * - hold repair
     - -0.75 ps
     - -0.75 ps
     - +5.03 ps
     - 314
     - 152 hold buffers
   * - slew split
     - -0.75 ps
     - -0.75 ps
     - +5.03 ps
     - 0 on the placement estimate of the new nets
     - 57 buffers, no pin left alone

Nets that the repair changes take the placement estimate in these figures,
and the unchanged nets keep the extraction. Of the changed cells, 1,622 were
swapped only to another threshold and stayed in place with their wires, and
1,133 were added, resized to another layout or moved (107 of them moved by
the legalization). With the 654 scan enable nets, 2,764 nets lost their wires
and got guides for the router, against 6,694 in ``r6``. The route started at
15:43, in the same session as the timer and the extracted parasitics, and the
process went past the machine's 47 GB into swap (5 GB swapped out, peak
47.8 GB resident, with no paging once the router ran). Its iteration 0 ended
at 16:14 after 22 minutes with 37,368 violations and no DRT-1231 stop, where
each of ``r6``'s three runs had stopped inside it.

.. list-table:: Violations after each iteration of the routed repair's route, r7
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 37,368
     - 1,917
     - 1,342
     - 471
     - 398
     - 368
   * - Time (min)
     - 22
     - 16
     - 7
     - 12
     - 7
     - 7

Every one of the 324 markers in the router's newest report at landing
(``reports/eco_drc.rpt-6.rpt``) lay within x 80 to 120 um and y 100 to
140 um, over banks 1 and 2: 180 shorts, 75 end-of-line keep-outs, 31 cut
spacings and 20 metal spacings. The log's table after iteration 5 counts 198
of its shorts on M6. The nets
named most are slew split nets, scan enable branches and
``u_bufmgr.pair_wdata[10]``. The changed nets' guides span their pins'
bounding box on M2 to M6, so long nets are offered M6 over the bank pair,
where the detailed route stage's own M6 is full. The route was in its
iteration 6 at landing, which ends the run, and its last allowed iteration
was the eighth. The new stage ``repaired_route`` allows twelve, as the
detailed route stage does, whose ninth cleared its last 20. The stage
ran the script of 3bca729, in which the repair and the route share one
session. Since 334f685 the route is the stage ``repaired_route``, so the next
``make signoff`` in the clone runs the repair again (about 20 minutes) and
then the route alone.
