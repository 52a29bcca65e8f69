Release run r6: make signoff from a clean clone of 03d457d
==========================================================

Run ``r6`` is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of main at 03d457d, whose build folder started empty. It was started at 02:17
on 2026-12-26. Its RTL is that of ``r5`` (runs/release_r5.rst) with the
schedulers' read row, bank, drain and urgency taken off the ingresses' live
word counts, and its flow is ``r5``'s. Stages ran at 8 threads, beside a
mutant check for the first 35 minutes.

.. list-table:: Stage times and results, slow corner unless stated
   :header-rows: 1

   * - Stage
     - Time
     - r6
     - r5
     - r4
   * - synthesis
     - 12 min
     - 214,574 cells, 40,941 um2
     - 213,966 cells, 40,890 um2
     - 205,739 cells, 39,983 um2
   * - floorplan to global placement
     - 5 min
     - HPWL about 1.92e6 um
     - 1.87e6 um
     - 1.80e6 um
   * - scan stitch, electrical and setup repair
     - 17 min
     - WNS -246.06 ps after electrical repair, -2.45 ps after setup repair,
       TNS -0.002 ns; 45,824 um2 (56%)
     - -438.39 ps, then -194.76 ps, TNS -0.77 ns
     - -385.23 ps, then -39.46 ps, TNS -0.08 ns
   * - clock tree and its repair
     - 21 min
     - WNS -21.70 ps, TNS -0.80 ns, hold -5.71 ps, 5,311 hold buffers;
       47,676 um2
     - -244.09 ps, TNS -6.90 ns, hold -3.34 ps, 5,165 hold buffers
     - -70.66 ps, TNS -5.11 ns, hold -1.75 ps, 4,625 hold buffers
   * - global route
     - 26 min
     - no overflow (36.91% usage); WNS -35.38 ps, TNS -7.02 ns, hold
       -15.17 ps
     - no overflow (36.02%); -135.44 ps, TNS -11.85 ns, hold -2.08 ps
     - no overflow (35.28%); -46.45 ps, TNS -10.07 ns, hold -4.25 ps
   * - repair after global route
     - 20 min
     - WNS -13.86 ps, TNS -0.29 ns, hold +5.13 ps after 2,007 nets were
       routed again, no overflow; worst slew 468.63 ps at ``_288572_/A2``
       (the report names the worst pin only); 47,784 um2
     - \-
     - -13.48 ps, TNS -0.05 ns, hold +5.23 ps
The cut removed the paths that set ``r5``'s clock: after the setup repair on
the placed database ``r6`` misses by 2.45 ps, against 194.76 ps for ``r5`` and
39.46 ps for ``r4``, the RTL from before the change set. The floorplan check
(flow/check_floorplan.tcl) on the legalized placement passes 20 of its 21
items and lists utilization as open: 53.65% of the scan netlist, taps and
macros against 52%, with the die at its limit (signoff/pending). The early
sign-off on the same database passes sdc (23 of 23), constrained (19 of 19),
exceptions (3 of 3) and placement.

On ``r6``'s global route (``flow/run.sh banks``) banks 1 and 2 carry
23,070 um of M6 guides, against 17,271 and 15,692 um over the other pairs
(``r5``: 19,311, 16,191 and 13,800 um; ``b0``, the RTL of ``r4``: 26,295,
14,427 and 14,137 um).

The first session ended the run in its repair after global route. The next
session found the build folder kept and ran ``make signoff JOBS=8
SIGNOFF_ARGS=--record`` again in the same clone, pulled to c4334b2, whose
changes after 03d457d touch no stage's inputs: every stage through the global
route was up to date by its hash, and the repair after global route started
at 04:06. It swapped 369 clock cells above late registers to SLVT, added
468 buffers for slew and capacitance (2,105 pins over the slew limit before),
resized 953 cells and added 18 buffers for setup (+9.21 ps on the estimate),
added 154 hold buffers, legalized the 11,944 new or resized cells with the
other 234,027 held, and routed 2,007 nets again.

The detailed route started at 04:26 at 12 threads and ended at 08:01 with no
violation, the first detailed route of the present flow to do so. Pin access
took 10 minutes. Iteration 0 ran beside two synthesis trials and an ECO trial
for most of its time. The router's count after each iteration
(``reports/route_drc.rpt-N.rpt`` and the log):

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
   * - Violations
     - 123,243
     - 24,520
     - 22,767
     - 971
     - 106
     - 16
     - 6
     - 6
     - 0
   * - Time (min)
     - 68
     - 57
     - 51
     - 18
     - 5
     - 2
     - 0.5
     - 0.4
     - 3
   * - ``r4``
     - 115,751
     - 20,921
     - 20,095
     - 1,542
     - 914
     - 880
     - 852
     - 826
     - 798

The peak was 45.0 GB. ``check_antennas`` found no net or pin violation. The
971 violations after iteration 3 were spread over the die, with the largest
group (579) at x 280 to 320 um, and none gathered over banks 1 and 2, where
``r4`` kept 875 of its 880 after iteration 5. The cut of the credit block
across that pair and the schedulers' shorter read paths had already brought the
pair's M6 guides down to 1.3 times the next pair's.

Repair on the routed database
-----------------------------

The stage ``route_repair`` (flow/route_repair.tcl) ran for the first time on
this design at 08:01, at 12 threads. On the extracted parasitics of the
detailed route, setup read -142.51 ps (TNS -25.59 ns), far below the
-13.86 ps of the global-route estimate, with hold at -11.11 ps and 699 pins
over the slew limit.

.. list-table:: Routed repair of r6, both corners loaded, extracted parasitics
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Pins over the slew limit
     - Cells
   * - before repair
     - -142.51 ps
     - -25.59 ns
     - -11.11 ps
     - 699
     - \-
   * - electrical repair
     - -142.51 ps
     - -22.13 ns
     - -11.11 ps
     - 327
     - 507 buffers in 458 nets, 33 resized
   * - setup repair
     - +4.47 ps
     - 0
     - -39.01 ps
     - 326
     - 15 buffers, 1,604 resized (1,467 of them to another Vt)
   * - hold repair
     - +4.47 ps
     - 0
     - +5.01 ps
     - 326
     - 790 hold buffers

Legalization with the unchanged cells held moved 108 cells, and 6,694 nets
(3,022 cells added, resized or moved) lost their wires and got guides for the
router. The route then stopped twice on a pin without an access point
(DRT-1231), each time inside its iteration 0:
``u_egress2.pk_known[2]/SE`` in the first run, and
``u_bufmgr.g_owned[4].cells[128]/SE`` and ``u_bufmgr.g_owned[1].cells[90]/SE``
in the second. The stage dropped the wires of those nets and started the route
again each time, as written. The third run stopped near the end of its
iteration 0 (58,508 violations at 90%, 20.8 minutes,
42.4 GB), again on DRT-1231, at ``u_egress5.beat[11]/SE`` and
``u_bufmgr.g_read[1].word[11]/SE``. The stage allowed three runs, so it
failed (``route_repair.tcl, 288 DRT-1231``) and make stopped at 09:44. Every
pin named in the three stops is the scan enable of a scan flop, and a new one
came up in each run, so more runs (fd6dd42 allows six) may not end it; each
costs up to half an hour. The guided database before the route
(``5_3_repaired_guided.odb``) is kept in the run's build folder for a trial of
the route alone.

None of the five flops, nor the cells beside them in their rows, changed in
the repair (a comparison of ``5_2_route.odb`` with the guided database). The
scan enable nets of the last four had kept their wires, and the first was
named by its own stop. 4ec3448 therefore routes every scan enable net again
with the changed nets (687 nets with 38,961 pins on the guided database). That
change has not run on a full route.

Not run in ``r6``: the end of the routed repair, the final stage, the views,
the sign-off and the drain-priority revision's layout. The 326 pins still over
the slew limit after the electrical repair were not listed, so their cause is
not known.
