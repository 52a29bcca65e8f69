Runs
====

Every run of the flow at full size so far, at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, 5% OCV and the clock uncertainties. Timing comes from
placement estimates unless the stage is global route. A dash marks a figure
that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial synthesis, 32 queues (`synth_trial.rst`_)
     - a259abd
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 39,871 (223,255 cells)
   * - synthesis with kept hierarchy (`synth_trial.rst`_)
     - 90a46c4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 40,042 (213,539 cells)
   * - size study, three reductions on branch size-study (`size_study.rst`_)
     - 54e9af3 to 380f6d4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 195,394 cells (172,388 logic cells, against 184,305 at 54e9af3)
   * - RTL changes for the global-route misses of r2 (`rtl_timing.rst`_)
     - 308260b
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 39,904 (205,051 cells, 182,083 logic cells)
   * - ``base``, first placement (`place_trial.rst`_)
     - a259abd
     - detailed placement
     - -932.4
     - -8,863
     - not run
     - \-
     - \-
     - 43,751
   * - ``base``, ABC buffers removed (`place_trial.rst`_)
     - a259abd
     - detailed placement
     - -1210.0
     - -14,408
     - not run
     - \-
     - \-
     - 43,117
   * - ``base``, test pins free (`place_trial.rst`_)
     - a259abd
     - detailed placement
     - -932.3
     - -8,793
     - not run
     - \-
     - \-
     - 43,956
   * - ``base``, global route (`route_trial.rst`_)
     - a259abd
     - global route
     - -1251.4
     - -12,765
     - not run
     - 36
     - not run
     - 43,956
   * - ``lead24``, 24 queues
     - 9900866
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 38,866 (202,564 cells)
   * - ``f2``, placement of ``lead24`` (`place_repair.rst`_)
     - 9900866, flow 640ce6a
     - detailed placement
     - -990.5
     - -5,247
     - not run
     - \-
     - \-
     - 43,170
   * - ``f3``, placement of ``lead24`` before setup repair (`place_repair.rst`_)
     - 9900866, flow 8251538
     - electrical repair
     - -976.7
     - -5,364
     - not run
     - \-
     - \-
     - 43,266
   * - ``f3``, after setup repair (`place_repair.rst`_)
     - 9900866, flow 8251538
     - setup repair
     - -514.0
     - -1,743
     - not run
     - \-
     - \-
     - 43,295
   * - ``ci``, CI landing run (`place_repair.rst`_ gives the stages)
     - c13082e
     - setup repair
     - -311.3
     - -803
     - not run
     - \-
     - \-
     - 39,281 at synthesis (201,398 cells)
   * - ``h0``, first pass (`route_first.rst`_)
     - e49e9a8
     - setup repair at placement
     - -121.9
     - -31.9
     - not run
     - \-
     - \-
     - 44,477 (207,894 cells at synthesis)
   * - ``h0``, clock tree (`route_first.rst`_)
     - e49e9a8
     - clock tree, repair at both corners
     - -121.8
     - -25.5
     - -130.3 (18,646 hold buffers)
     - \-
     - \-
     - 47,150
   * - ``h0``, global route (`route_first.rst`_)
     - e49e9a8
     - global route; stage limit reached in hold repair
     - -348.6 after setup repair (-798.0 before)
     - -1,529 before repair
     - -367.1
     - 0
     - not run
     - \-
   * - ``p2`` (`place_timing.rst`_)
     - 0cc5344
     - setup repair at placement
     - -80.4
     - -10.1
     - not run
     - \-
     - \-
     - 43,905 (202,473 cells at synthesis)
   * - ``p3`` (`place_timing.rst`_)
     - part of d726768, not committed
     - setup repair at placement
     - -131.7
     - -10.5
     - not run
     - \-
     - \-
     - 44,324
   * - ``p4`` (`place_timing.rst`_)
     - d726768
     - setup repair at placement
     - -59.7
     - -1.04
     - not run
     - \-
     - \-
     - 44,415 (206,809 cells at synthesis)
   * - ``p5`` (`place_timing.rst`_)
     - d726768 and a word count copy a scheduler, not committed
     - setup repair at placement
     - -94.0
     - -27.1
     - not run
     - \-
     - \-
     - \-
   * - ``p6`` (`place_timing.rst`_)
     - d726768 and a later slot commit, not committed
     - setup repair at placement
     - -164.1
     - -45.8
     - not run
     - \-
     - \-
     - \-
   * - ``p7`` (`place_timing.rst`_)
     - d726768 and word reads a cycle late, not committed
     - setup repair at placement
     - -95.8
     - -0.57
     - not run
     - \-
     - \-
     - 44,607
   * - ``e1``, nets bounded at 150 um (`route_first.rst`_)
     - d726768, flow 14e1776
     - setup repair at placement
     - -59.7
     - -0.99
     - not run
     - \-
     - \-
     - 44,589 (216,673 placed cells)
   * - ``e2``, second repair pass (`place_timing.rst`_)
     - d726768, flow a2e79a8
     - setup repair at placement
     - -19.6
     - -0.06
     - not run
     - \-
     - \-
     - 44,594
   * - ``e1``, clock tree (`route_first.rst`_)
     - d726768, flow 14e1776
     - clock tree, repair at both corners
     - -149.2
     - -8.1
     - -115.0 (18,269 hold buffers)
     - \-
     - \-
     - 47,235
   * - ``e1``, global route (`route_first.rst`_)
     - d726768, flow 14e1776
     - global route, before repair
     - -480.5
     - -272
     - -221.1
     - 0
     - not run
     - \-
   * - ``f1``, first full pass, placement (`route_full.rst`_)
     - 85d69e5, flow ad855b7
     - detailed placement
     - -99.75
     - -0.16
     - not run
     - \-
     - \-
     - 44,643
   * - ``f1``, clock tree (`route_full.rst`_)
     - 85d69e5, flow ad855b7
     - clock tree, repair at both corners
     - -79.84
     - -0.32
     - -79.55 (16,174 hold buffers)
     - \-
     - \-
     - 47,128
   * - ``f1``, global route (`route_full.rst`_)
     - 85d69e5, flow c109582
     - global route, no repair
     - -320.59
     - -113.4
     - -154.46
     - 0
     - not run
     - 47,128
   * - ``f1``, detailed route (`route_full.rst`_)
     - 85d69e5, flow 030df97
     - killed for memory at 60% of the first iteration (46.7 GB)
     - \-
     - \-
     - \-
     - \-
     - 57,427 open at 60%
     - \-
   * - ``f1`` probes, router gcells of 1.14 and 1.71 um (`route_full.rst`_)
     - 85d69e5
     - first iteration to 60% and 20%, stopped by hand (31.9 and 22 GB)
     - \-
     - \-
     - \-
     - \-
     - 48,277 open at 60% (1.14 um)
     - \-
   * - ``f1``, detailed route, second try (`route_full.rst`_)
     - 85d69e5, flow 6b46d4e
     - detailed route, iterations 0 to 5 (2 h 54 min, 44.1 GB)
     - \-
     - \-
     - \-
     - \-
     - 13 router violations
     - 47,128
   * - ``f1``, GDS and whole sign-off (`route_full.rst`_)
     - 85d69e5, flow 6b46d4e
     - fill, GDS, views, sign-off in both modes
     - -439.46
     - -266.1
     - -146.57 at SS, -140.31 at FF
     - \-
     - deck clean on 188 of 936 windows; 1 short
     - 47,128
   * - ``f1e``, repair on the routed database of ``f1`` (`route_eco.rst`_)
     - 85d69e5, scratch stage
     - repair and global route of 39,524 nets; detailed route stopped at 30% of its first iteration
     - -49.19 (stage's extraction)
     - -0.41
     - -78.59
     - 0
     - 3,161,020 at 30%
     - \-
   * - ``r1``, make signoff from a clean clone (`release_r1.rst`_)
     - 54e9af3, route at 3623c48
     - GDS (views and sign-off still running)
     - -295.89 (final stage's extraction); -214.40 at global route after repair
     - -149.4
     - -77.74
     - 0
     - 0 (router)
     - 46,765
   * - ``r2``, make signoff from a clean clone (`release_r2.rst`_)
     - dde51c3
     - whole sign-off, both modes: SIGNOFF FAIL; open: size, slack,
       clocks, electrical (runs/signoff.csv)
     - -431.67 at SS (sign-off); -311.48 at global route after repair
     - -444.5
     - -55.02 at FF (sign-off)
     - 0
     - 0 (router); sign-off's routing and lvs find no miss
     - 46,930 at global route
   * - ``t1``, scan by clock branch (`trials_f1.rst`_)
     - 85d69e5, flow 8b6175d and stitch
     - global route
     - -359.20
     - \-
     - -89.24
     - 0
     - \-
     - 46,280 after the tree
   * - ``t2``, scan by branch, south first (`trials_f1.rst`_)
     - 85d69e5, flow 902958b
     - global route
     - -457.38
     - -159.2
     - -96.72
     - 0
     - \-
     - 46,260 after the tree
   * - ``t2c``, repair after global route on ``t2`` (`trials_f1.rst`_)
     - 85d69e5, flow 3d6f053
     - repair and a new global route
     - -219.86
     - -90.7
     - -85.21
     - 0
     - \-
     - 46,930
   * - ``t2d``, second round on ``t2c`` (`trials_f1.rst`_)
     - 85d69e5
     - repair and a new global route
     - -347.12
     - -116.6
     - -66.11
     - 0
     - \-
     - \-
   * - ``t5``, changed nets routed again on an empty grid (`trials_f1.rst`_)
     - 85d69e5
     - repair and an incremental global route
     - -178.41, not usable
     - -23.2
     - -52.10
     - not judged
     - \-
     - \-
   * - ``t6``, changed nets routed again after a whole route (`trials_f1.rst`_)
     - 85d69e5
     - repair and an incremental global route
     - -425.19
     - -601.0
     - -160.36
     - 0
     - \-
     - \-
   * - ``c1``, wide gated leaves clustered (`trials_clock_slew.rst`_)
     - 85d69e5, flow 60dd025
     - global route
     - -388.50
     - -239.2
     - -84.97
     - 0
     - \-
     - 46,395 after the tree
   * - ``c2``, every leaf of such a gate clustered (`trials_clock_slew.rst`_)
     - 85d69e5
     - global route
     - -440.51
     - -237.4
     - -164.42
     - 0
     - \-
     - 46,624 after the tree
   * - ``t3``, feedthrough fences (`trials_f1.rst`_)
     - 85d69e5, flow 840abbd
     - global route
     - -349.90
     - -137.7
     - -89.06
     - 0
     - \-
     - 46,293 after the tree
   * - ``u1``, arbiters fenced in whole channels (`unit_placement.rst`_)
     - 923ee9f, flow 2af667b
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``u2``, arbiters in boxes at the channels' north ends (`unit_placement.rst`_)
     - 923ee9f, flow 2af667b
     - detailed placement
     - -608.1
     - -1,021.4
     - not run
     - \-
     - \-
     - 45,236
   * - ``eco``, drain-priority revision on a copy of ``base``'s global routes (`eco_layout.rst`_)
     - 2af667b with eco/rtl.patch of ccd67e7
     - incremental global route
     - -385.14
     - -679.6
     - -75.50
     - 0
     - \-
     - 106 cells added, none moved

   * - ``cr11``, take rule of the drain-priority revision (`eco_cr11.rst`_)
     - 276eeba
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 316 cells for one arbiter mapped alone

   * - ``eco2``, drain-priority revision with the take rule of CR-11 on ``n1``'s repaired global routes (`eco_layout.rst`_)
     - 6380e0d with eco/rtl.patch of 276eeba
     - incremental global route
     - -448.02
     - -624.4
     - -13.77
     - 0
     - \-
     - 134 cells added, none moved

   * - ``eco4``, drain-priority revision on ``r4``'s repaired global routes (`eco_layout.rst`_)
     - 8180f40 with eco/rtl.patch of 27336d8
     - incremental global route
     - -357.17
     - -501.99
     - +1.22
     - 0
     - \-
     - 132 cells added, none moved

   * - ``eco4b``, ``eco4`` after setup repair with no cell budget, a timing session (`eco_layout.rst`_)
     - as ``eco4``
     - timing session
     - -220.14
     - -191.57
     - \-
     - \-
     - \-
     - 49 cells added and 881 resized after the patch

   * - ``eco6``, drain-priority revision on ``r6``'s repaired global routes (`eco_layout.rst`_)
     - 03d457d with eco/rtl.patch of c4334b2
     - incremental global route
     - -472.11
     - -682.60
     - -4.05
     - 0
     - \-
     - 132 cells added, none moved

   * - ``ua1``, ``r6``'s RTL synthesized with ABC's area script (`utilization_trials.rst`_)
     - 03d457d, flow of c4334b2
     - electrical repair and legalization
     - -402.75
     - -420.03
     - \-
     - \-
     - \-
     - 40,564 synthesized, 53.20% utilization

   * - ``ua2``, ``r6``'s RTL synthesized with the kit's small cells free (`utilization_trials.rst`_)
     - 03d457d, flow of c4334b2
     - setup repair after placement
     - -520.37
     - -1,050.70
     - \-
     - \-
     - \-
     - 35,928 synthesized, 47.79% utilization

   * - ``g1``, ``r2``'s tree routed with layers by resistance (`trials_correlation.rst`_)
     - 923ee9f, flow 2af667b
     - global route
     - -56.92
     - -6.32
     - -2.21
     - 0
     - \-
     - \-

   * - ``rr``, repair after ``g1`` with incremental route of the changed nets (`trials_correlation.rst`_)
     - 923ee9f, repair stage of 6113893 with mirroring
     - repaired global route
     - -21.35
     - -0.07
     - -3.77
     - \-
     - \-
     - 46,529 (57%)

   * - ``k3``, cloned clock gates on the root nets (`trials_correlation.rst`_)
     - 923ee9f, flow of 6380e0d
     - repaired global route
     - -117.45
     - -7.67
     - -1.02
     - 0
     - \-
     - \-

   * - ``tp1``, timing-driven global placement (`run_n1.rst`_)
     - 923ee9f, flow 2af667b and resistance-aware route
     - global route
     - -59.29
     - -6.48
     - -61.21
     - 0
     - \-
     - 45,067 (placed)

   * - ``n1``, timing RTL, cloned gates, routed repair (`run_n1.rst`_)
     - 6380e0d, repair stage of 6113893
     - repaired global route; detailed route stopped by its timeout at 1,387 violations
     - -22.69
     - -0.22
     - -13.77
     - 0
     - \-
     - 46,987 (57%)

   * - ``n1b``, ``n1`` with ``r2``'s tree (`run_n1.rst`_)
     - 6380e0d, tree of 2af667b
     - repaired global route
     - -78.17
     - -0.61
     - -14.03
     - \-
     - \-
     - \-

   * - ``t1``, ``n1``'s placement, gates as ICGx3, scan chains by leaf (`run_t1.rst`_)
     - 6380e0d, tree stage of 2b730ed without the branch-net move
     - repaired global route
     - -74.94
     - -0.72
     - -1.11
     - 0
     - \-
     - 46,635 (57%)

   * - ``t1b``, ``t1``'s global route, unchanged cells locked in repair (`run_t1.rst`_)
     - 6380e0d, repair stage of 306263b
     - repaired global route
     - -4.53
     - -0.01
     - +0.79
     - 0
     - \-
     - 46,635 (57%)

   * - ``t2``, main's tree stage with late port gates one level up (`run_t1.rst`_)
     - 6380e0d, flow of d42ea4b with one step more (not kept)
     - repaired global route
     - -2.48
     - -0.02
     - +0.59
     - 0
     - \-
     - \-
   * - ``t1c``, ``t1``'s repaired global route, late clock branches on SLVT cells (`run_t1.rst`_)
     - 6380e0d, flow of 7d945b4
     - timing session
     - -74.94
     - \-
     - -34.48
     - \-
     - \-
     - \-
   * - ``r3``, make signoff from a clean clone (`release_r3.rst`_)
     - 8180f40, flow to 58daa00
     - repaired global route; the machine was shut down in the detailed route's second iteration and the run's databases were lost
     - -7.68
     - \-
     - +1.84
     - 0
     - \-
     - 46,550 after the tree
   * - ``r4``, make signoff from a clean clone of 27336d8 (`release_r4.rst`_)
     - 8180f40, flow of 27336d8
     - repaired global route; detailed route at 790 violations after iteration 9, still running at landing
     - -13.48
     - -0.05
     - +5.23
     - 0
     - \-
     - 46,666 after the repair
   * - ``b0``, ``r4``'s flow again at 8 threads to global route (`bank_m6.rst`_)
     - 8180f40, flow of 9d56aa8
     - global route (4 threads)
     - -45.42
     - -10.77
     - -3.80
     - 0
     - \-
     - 44,740 after the timing repair
   * - ``bf2``, ``b0`` with the credit block fenced in channel 1 (`bank_m6.rst`_)
     - 8180f40, flow of 9d56aa8
     - timing repair after placement
     - -179.98
     - -2.53
     - \-
     - \-
     - \-
     - 45,061
   * - ``r5``, make signoff from a clean clone of 9d48ea7, stopped after the global route (`release_r5.rst`_)
     - 9d48ea7
     - global route
     - -135.44
     - -11.85
     - -2.08
     - 0
     - \-
     - 47,601 after the tree
   * - ``r6``, make signoff from a clean clone of 03d457d, over two sessions (`release_r6.rst`_)
     - 03d457d
     - detailed route clean; repair on the routed database failed in its route (DRT-1231)
     - -142.51 routed before repair, +4.47 after it (extracted, before its route)
     - -25.59 before repair, 0 after it
     - +5.01 after repair
     - 0
     - 0 after the detailed route
     - 47,784 after the repair at global route
   * - ``r7``, make signoff of main at 51d463a, synthesis and placement in a clone of c648a04 (`release_r7.rst`_)
     - b93c4ff
     - detailed route clean; repair on the routed database in its route at landing (368 violations after its sixth iteration, over banks 1 and 2)
     - -46.32 at global route, -6.27 after its repair
     - -11.20 at global route, -0.08 after its repair
     - +5.12 after the repair at global route
     - 0
     - 0 after the detailed route
     - 47,810 after the repair at global route
   * - ``r8``, make signoff of main at d9c1667 in a new clone, from an empty build folder (`release_r8.rst`_)
     - b93c4ff
     - detailed route at 93 violations after its fifth iteration at landing
     - -71.94 at global route, -5.45 after its repair
     - -11.73 at global route, -0.09 after its repair
     - +2.21 after the repair at global route
     - 0
     - \-
     - 47,808 after the repair at global route
   * - ``r9``, make signoff of main at 7214d0e in a new clone, from an empty build folder (`release_r9.rst`_)
     - 7214d0e
     - detailed route, stopped in its iteration 1 (125,796 violations after iteration 0)
     - -51.11 at global route, -8.96 after its repair
     - -13.88 at global route, -0.08 after its repair
     - -1.03 after the repair at global route
     - 0
     - \-
     - 47,806 after the repair at global route
   * - ``r10``, make signoff of main at 949e39f in a new clone, from an empty build folder, stopped before its detailed route (`release_r10.rst`_)
     - 949e39f
     - repair after global route
     - -51.70 at global route, -18.56 after its repair
     - -17.21 at global route, -0.07 after its repair
     - +1.76 after the repair at global route
     - 0
     - \-
     - 47,838 after the repair at global route

The commit is that of the RTL that was synthesized. The ``ci`` run is the flow of ``.ci/run`` on a clean clone, before setup repair at -636.0 ps. The ``base`` runs placed
the trial netlist with the flow of their time. ``lead24`` is a synthesis of
commit 9900866 with ``NUM_QUEUES`` at 24, and the ``f`` runs place that
netlist. The ``p`` runs measure RTL changes at placement. ``h0`` and ``e1`` went
on through the clock tree and global route, and ``f1`` (the frozen RTL) to GDS
and the whole sign-off, after its first detailed route had been stopped by the
kernel for memory. Slack in the ``f1`` sign-off row is sign-off's, at the slow
corner unless stated, with extracted parasitics. ``f1e`` and the ``t`` trials
start from databases of ``f1``; their timing is at global route unless
stated. The flow's checks were each seen to fail once on a broken copy of
the checkout (`flow_checks.rst`_). The project's own checks of the targets that
sign-off does not measure, with their runs on broken inputs, are recorded in
`checks.rst`_. The stage that repairs a routed database and routes only the
changed nets has been tried on ORFS's gcd alone (`trials_eco_route.rst`_).
The ``u`` trials place the scan netlist of ``base`` with regions for the bank
arbiters and are measured unit by unit against the floorplan
(`unit_placement.rst`_).

The egress ``tvalid`` gap bounds and the seed sweeps of the testbench that check
them are recorded in `tvalid_bound.rst`_. Failover seed 78's late first beat after a move is traced in
`failover_move_78.rst`_. The two faults of the schedulers' parking register,
their mend and the tests that show them are in `scheduler_parking.rst`_. The
lone packet of a remapped queue, its tests, a trial handover at admission
that was not taken and the mend of its second word's read are in
`remapped_first_beat.rst`_.

The function checks of the drain-priority revision, and its drain time against
the base's, are in `eco_function.rst`_. The take rule that answers review row
CR-11, with the revision's bench before and after it, is in `eco_cr11.rst`_.
The proof of the revision's arbiter, which fails without the rule's
second-writer term where the bench passes, is in `eco_take_rule.rst`_.

The ``g1``, ``rr`` and ``k3`` trials follow the worst paths and the clock
arrivals through the stages (`trials_correlation.rst`_), and run ``n1`` takes
the changed flow and RTL to the repaired global route (`run_n1.rst`_).
Trials ``t1``, ``t1b`` and ``t2`` change the tree stage and the repair after global
route on ``n1``'s placement (`run_t1.rst`_).

Run ``b0`` and the ``bf`` and ``ba`` trials look for the cause of the M6
cluster over banks 1 and 2 and try a fence and a reduced M6 capacity against it
(`bank_m6.rst`_).

The ``eco`` and ``eco2`` runs are the layout script of the drain-priority
revision, stopped after its incremental global route, since no detail-routed
base exists yet. ``eco`` built the take rule from before review row CR-11 on
the base of 2af667b, and ``eco2`` builds the present rule on ``n1``, ``eco4`` the same rule on
``r4`` and ``eco6`` on ``r6``. The ``ua`` trials synthesize ``r6``'s RTL for
less area (`utilization_trials.rst`_).

.. _synth_trial.rst: synth_trial.rst
.. _place_trial.rst: place_trial.rst
.. _route_trial.rst: route_trial.rst
.. _place_repair.rst: place_repair.rst
.. _flow_checks.rst: flow_checks.rst
.. _checks.rst: checks.rst
.. _route_first.rst: route_first.rst
.. _place_timing.rst: place_timing.rst
.. _route_full.rst: route_full.rst
.. _route_eco.rst: route_eco.rst
.. _trials_f1.rst: trials_f1.rst
.. _trials_clock_slew.rst: trials_clock_slew.rst
.. _size_study.rst: size_study.rst
.. _release_r1.rst: release_r1.rst
.. _release_r2.rst: release_r2.rst
.. _trials_eco_route.rst: trials_eco_route.rst
.. _unit_placement.rst: unit_placement.rst
.. _tvalid_bound.rst: tvalid_bound.rst
.. _eco_function.rst: eco_function.rst
.. _eco_cr11.rst: eco_cr11.rst
.. _eco_take_rule.rst: eco_take_rule.rst
.. _rtl_timing.rst: rtl_timing.rst
.. _eco_layout.rst: eco_layout.rst
.. _trials_correlation.rst: trials_correlation.rst
.. _run_n1.rst: run_n1.rst
.. _run_t1.rst: run_t1.rst
.. _release_r3.rst: release_r3.rst
.. _release_r4.rst: release_r4.rst
.. _bank_m6.rst: bank_m6.rst
.. _release_r5.rst: release_r5.rst
.. _release_r6.rst: release_r6.rst
.. _release_r7.rst: release_r7.rst
.. _release_r8.rst: release_r8.rst
.. _release_r9.rst: release_r9.rst
.. _release_r10.rst: release_r10.rst
.. _utilization_trials.rst: utilization_trials.rst
.. _failover_move_78.rst: failover_move_78.rst
.. _remapped_first_beat.rst: remapped_first_beat.rst
.. _scheduler_parking.rst: scheduler_parking.rst
