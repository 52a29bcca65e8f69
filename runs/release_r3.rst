Release run r3: make signoff from a clean clone, over two sessions
==================================================================

Run ``r3`` is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a clone of
main whose build folder started empty. A session ends all runs, so the run
was started again in the same clone after each new commit, and each stage
whose inputs had not changed was skipped by its hash (``flow/run.sh``
counts the stage's script, the scripts it sources, the settings and the
previous stage's record). The stages so far, and the commit of the clone
when each ran:

- synthesis to the repair after placement: 860d6ce, on 2026-12-24;
- clock tree and global route: 4c545c1;
- repair after global route: 7d58c26 (7d945b4 stopped in it, see below);
- detailed route: 58daa00.

The RTL is that of 8180f40, the last commit to change it.

The flow files of the stages before the detailed route are the same at
58daa00 as when they ran, so a clean clone of 58daa00 would make the same
databases at the same thread counts. Stages ran at 8 threads and the
detailed route at 12.

.. list-table:: Stage times and results, slow corner unless stated
   :header-rows: 1

   * - Stage
     - Time
     - r3
   * - synthesis
     - 8 min
     - \-
   * - floorplan to global placement
     - 3 min
     - \-
   * - scan stitch, electrical and setup repair
     - 13 min
     - WNS -385.23 ps after electrical repair, -39.46 ps after setup
       repair, TNS -0.08 ns; 44,730 um2 (54% utilization)
   * - clock tree and its repair
     - 15.5 min
     - WNS -70.66 ps, TNS -5.11 ns, hold -1.75 ps, 4,625 hold buffers,
       46,550 um2 (57% utilization)
   * - global route
     - 21 min (18 min in the router)
     - no overflow (35.32% usage); WNS -46.17 ps, TNS -11.47 ns, hold
       -3.80 ps
   * - repair after global route
     - 13 min
     - before repair on the saved estimate -34.30 ps, hold -3.90 ps; 235
       clock cells swapped to SLVT; in the stage -2.66 ps and hold
       +5.02 ps; on the new routes of the changed nets -7.68 ps and hold
       +1.84 ps, no overflow
   * - detailed route
     - started at 05:51
     - \-

Repair after global route
-------------------------

The first start of the stage at 7d945b4 stopped in ``repair_design``::

  clock core_clk: 235 cells above late registers only swapped to SLVT
  [ERROR EST-0104] inconsistent parasitics state

A master swapped by ``swapMaster`` leaves the parasitics of the swapped
cells' nets out of step with the SPEF that the stage had read. 7d58c26 reads
the global-route estimate again after the swap, and records the cells'
masters before it, so that the swapped cells count as resized and their nets
are routed again. The stage then ran through::

  clock core_clk round 1: mean arrival 422.5 ps, -45.7 to +57.4 ps about it, 1621 registers beyond +20.0 ps, 195 cells to swap
  clock core_clk round 2: mean arrival 421.9 ps, -45.1 to +41.5 ps about it, 795 registers beyond +20.0 ps, 35 cells to swap
  clock core_clk round 3: mean arrival 421.7 ps, -44.9 to +34.9 ps about it, 598 registers beyond +20.0 ps, 5 cells to swap
  clock core_clk round 4: mean arrival 421.7 ps, -44.9 to +34.9 ps about it, 572 registers beyond +20.0 ps, 0 cells to swap
  93 failing endpoints after the first setup repair
  11988 new or resized cells legalized, 224020 held

The registers left beyond +20 ps sit under cells that also clock registers
that are not late, or under cells that are already SLVT. Setup did not move
with the swap (-34.30 ps before and after), nor did hold (-3.90 ps).

The flow's clock report on the repaired global routes (``flow/clock_report.tcl``
on ``5_1_repaired.odb``, a corner a session, global-route estimate):

.. list-table:: core_clk, 3,047 port registers of 35,437
   :header-rows: 1

   * - Corner
     - Insertion, min to max (mean)
     - Port registers about the mean
     - Beyond 47.15 ps
     - Worst register clock slew
   * - SS
     - 378.4 to 462.1 ps (423.8 ps)
     - -39.9 to +35.3 ps
     - 0
     - 62.3 ps (63 pins over 60 ps)
   * - TT
     - 279.9 to 351.2 ps (314.0 ps)
     - -29.1 to +35.4 ps
     - 0
     - 40.6 ps (limit 60 ps at TT)
   * - FF
     - 225.7 to 297.0 ps (253.9 ps)
     - -23.2 to +41.8 ps
     - 0
     - 30.2 ps

At FF the late side is nearest the bound (5.4 ps left), since the SLVT cells
gain less over LVT there than at SS. The report counts 4,800 hold buffers.

M6 over banks 1 and 2
---------------------

Run ``n1``'s detailed route gathered its last violations over banks 1 and 2,
where its repaired global routes had about 1,050 full crossings' worth of M6
guides (runs/run_n1.rst). The same query on ``r3``'s global route
(``5_1_grt.odb``, y 80 to 164 um):

.. list-table:: M6 guide length over each bank pair (um)
   :header-rows: 1

   * - Over
     - ``n1``, repaired
     - ``t1``, global route
     - ``r3``, global route
   * - banks 1 and 2
     - 37,376
     - 25,749
     - 26,399 (948 nets)
   * - banks 3 and 4
     - 23,420
     - 15,525
     - 14,607
   * - banks 5 and 6
     - 22,097
     - 14,200
     - 14,332

The repair stage of ``n1`` routed 75,523 nets again without the congestion
of the others, which the locked legalization of 306263b ended, and its
figures were 45 to 60% higher over every pair. Banks 1 and 2 still carry
about 1.8 times the M6 of the other pairs, some 740 full crossings against
the pair's 1,312 tracks less the straps. Of the 675 nets that cross the
whole pair, 518 join cells in the channel west of it (x 40 to 80 um) to
cells in the channel east of it (x 120 to 160 um), and among the named pins
the queue manager's credit registers (``u_qmgr.credit``) are the most common:
the queue manager lies on both sides of the pair. A placement region that
keeps it in one channel would take most of these crossings off the banks; it
was not tried, since it restarts the run from placement.

Global-route trials ``t3`` and ``t4`` lowered M6 capacity over every SRAM by
half (and ``t4`` M2 to 0.5 as well) on ``t1``'s tree. The router had not
finished either after 36 minutes, twice its usual time, and both were
stopped once ``r3``'s figures above were read, so they give no result.

End of the run
--------------

The machine that ran ``r3`` was shut down while the detailed route was in
its second iteration, about 1 h 30 min after the route started (pin access
took 4.7 minutes and iteration 0 took 43 minutes, with 116,486 violations
and 40.5 GB at its peak). The build folder was lost with the machine, so
no database of ``r3`` after its start exists. Release run ``r4``
(release_r4.rst) repeats the run from a clean clone.

What was not run
----------------

The rest of the detailed route and everything after it: the repair on routed parasitics, the
final stage, the views, the clock report on the final database, sign-off,
the project's checks and the ECO revision.
