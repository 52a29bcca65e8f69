Release run r4: make signoff from a clean clone of 27336d8
==========================================================

Run ``r4`` is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of main at 27336d8, whose build folder (a link to a folder outside the
checkout) started empty. It was started at 07:29 on 2026-12-25, on a new
machine, because the one that ran ``r3`` had been shut down with its build
folder (release_r3.rst). The RTL is that of 8180f40, the last commit to
change it, and the flow files are those of ``r3``'s stages. Stages ran at 8
threads and the detailed route at 12.

.. list-table:: Stage times and results, slow corner unless stated, against r3
   :header-rows: 1

   * - Stage
     - Time
     - r4
     - r3
   * - synthesis
     - 7 min
     - \-
     - \-
   * - floorplan to global placement
     - 3 min
     - \-
     - \-
   * - scan stitch, electrical and setup repair
     - 11 min
     - WNS -385.23 ps after electrical repair, -39.46 ps after setup
       repair, TNS -0.08 ns; 44,740 um2 (54%)
     - the same
   * - clock tree and its repair
     - 16 min
     - WNS -70.66 ps, TNS -5.11 ns, hold -1.75 ps, 4,625 hold buffers
     - the same
   * - global route
     - 15 min
     - no overflow (35.28% usage, 2,840,989 um); WNS -46.45 ps, TNS
       -10.07 ns, hold -4.25 ps
     - no overflow (35.32%); -46.17 ps, -11.47 ns, hold -3.80 ps
   * - repair after global route
     - 11 min
     - before repair -37.83 ps, hold -4.35 ps; 243 clock cells swapped to
       SLVT in six rounds; in the stage -10.59 ps and hold +5.00 ps; on the
       new routes of the changed nets -13.48 ps (TNS -0.05 ns) and hold
       +5.23 ps, no overflow, worst slew 416.67 ps against 320 ps at
       ``_283355_/A2`` (the report names the worst pin only); 11,955 new or resized cells
     - -34.30 ps before repair; -2.66 ps in the stage; -7.68 ps and hold
       +1.84 ps on the new routes
   * - detailed route
     - started at 08:32 (pin access 4.3 minutes)
     - see below
     - stopped with the machine in iteration 1

Synthesis, placement and the clock tree repeat ``r3`` to the figure. The
global route does not: at the same thread count its usage and slack differ
slightly from ``r3``'s (35.28% against 35.32%, -46.45 ps against
-46.17 ps), and the repair after it ends 5.8 ps worse. The global router at
8 threads therefore does not repeat exactly on this design, and a figure
after global route compares between runs only to within a few picoseconds.

The late clock branches swapped 243 cells (``r3``: 235) and left the
registers at -44.9 to +35.1 ps about the mean of 421.7 ps, as in ``r3``.

The flow's clock report on the repaired global routes (``flow/run.sh clocks``
on ``r4``'s ``5_1_repaired.odb``, a corner a session, global-route estimate,
run beside the detailed route at two threads):

.. list-table:: core_clk, 3,047 port registers of 35,437
   :header-rows: 1

   * - Corner
     - Insertion, min to max (mean)
     - Port registers about the mean
     - Beyond 47.15 ps
     - Worst register clock slew
   * - SS
     - 378.5 to 461.8 ps (423.8 ps)
     - -40.0 to +35.5 ps
     - 0
     - 62.3 ps (63 pins over 60 ps)
   * - TT
     - 279.9 to 351.0 ps (314.0 ps)
     - -29.2 to +35.2 ps
     - 0
     - 40.6 ps (limit 60 ps at TT)
   * - FF
     - 225.8 to 296.9 ps (254.0 ps)
     - -23.3 to +41.6 ps
     - 0
     - 30.2 ps

These are within 0.2 ps of ``r3``'s. The report counts 4,805 hold buffers.
The nearest to the port skew bound is still the late side at FF (5.55 ps
left) and the early side at SS (7.15 ps left).

Detailed route
--------------

The router ran at 12 threads with the twelve-iteration bound of 58daa00.
Pin access took 4.3 minutes and iteration 0 took 40.4 minutes, peaking at
39.6 GB (``r3``: 43 minutes, 116,486 violations, 40.5 GB). The violations
after each iteration, from the router's report of each iteration
(``reports/route_drc.rpt-N.rpt``, written at the time given):

.. list-table::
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
     - 115,751
     - 20,921
     - 20,095
     - 1,542
     - 914
     - 880
     - 852
     - 826
     - 798
     - 790
   * - Report written
     - \-
     - 09:49
     - 10:21
     - 10:38
     - 10:48
     - 10:57
     - 11:07
     - 11:27
     - 11:40
     - 12:09

From iteration 3 the count falls by 8 to 30 an iteration, while the
iterations grow longer (10 minutes for iteration 5, 29 for iteration 9).
Iteration 10 had run for 50 minutes at landing, which ends the run, and the
stage's 300-minute timeout would have fallen at 13:32, before iteration 11
could end. No ``5_2_route.odb`` of ``r4`` was written, so the repair on
routed parasitics, the final stage and the sign-off did not run.

From iteration 3 on, the violations gather over banks 1 and 2, as in run
``n1``: after iteration 5, 875 of the 880 lie at x 80 to 120 um and y 110
to 140 um, over the bank pair (x 80.7 to 116.1 um), and 637 of them are on
M6, mostly shorts (428 of all 880). M6 is the only horizontal layer above
the banks that the block routes on, since the banks block M1 to M4 and M7
runs north to south, so a net that joins the channels on either side of a
pair crosses it on M6 unless it detours through a band. The queue manager's credit registers lie on both
sides of this pair: in ``r4``'s placed database 712 of its credit cells stand
in channel 0 and 539 in channel 1, all in the bank row.

This contradicts the comment in ``flow/detail_route.tcl`` that puts ``n1``'s
cluster down to the full reroute of its repair stage. The comment stays as
it is until that stage changes for another reason, because any edit of the
file makes the stage's hash differ and ``r4``'s detailed route run again.

Trial ``q1`` gave the queue manager a region of two boxes, the north and
south bands, to keep it off the bank row as the plan places it. Global
placement stopped at once::

   [INFO GPL-0017] Fixed instances area:        66716.039 um^2
   [ERROR GPL-0301] Utilization 195.138 % exceeds 100%.

The placer counts a region's area as blocked for every cell outside it, so a
region is a fence whatever its type, and one that covers both bands leaves
the rest of the design the bank row alone. Keeping the credit registers to
one channel needs a fence of that channel's own size, which also moves the
bank pair's own registers out of it, or a change of the placer's
net weights; neither has been tried.
