Release run r1: make signoff from a clean clone
===============================================

Run ``r1`` is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit 54e9af3, whose build folder started empty. It is the first run of
the RTL changed after the freeze (8b6175d: urgent reads in the bank arbiters,
the handshake's reset answer, a third reset stage) and of the flow with scan
by clock branch, feedthrough fences and the ``repair_route`` stage. When the
detailed route began, the clone was moved on to 3623c48, whose only change to
the flow is the router's bound of 12 iterations in place of 6. Every stage
before it had the same inputs in both commits, so the stage hashes kept them,
and only the detailed route was started again (two minutes lost). Stages ran
at 8 threads and the detailed route at 12.

.. list-table:: Stage times and results, slow corner, estimated parasitics
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 9 min
     - 208,226 cells, 40,001 um2 with the macros
   * - floorplan to global placement
     - 4 min
     - \-
   * - scan stitch, electrical and setup repair
     - 13 min
     - WNS -56.38 ps, TNS -0.61 ns (-581.91 ps before repair), 44,733 um2,
       54% utilization
   * - clock tree and its repair
     - 19 min
     - WNS -99.42 ps, TNS -9.96 ns, hold +0.65 ps, 5,371 hold buffers,
       46,418 um2; bank-to-flop skew 6.7 to 29.8 ps
   * - global route
     - 16 min
     - no overflow (37.17% usage); WNS -283.54 ps, TNS -192.3 ns, hold
       -62.69 ps
   * - repair after global route
     - 35 min
     - in the stage -58.40 ps and hold +5.00 ps (685 buffers for slew and
       capacitance, 2,060 hold buffers); on the new global routes -214.40 ps,
       TNS -55.8 ns, hold -82.35 ps, no overflow (37.42%), 46,765 um2
   * - detailed route
     - 3 h 30 min
     - no violation after iteration 9; peak memory 44.5 GB

The router's violations after each of its iterations, numbered from 0 as
in its log and reports (``route_drc.rpt-N.rpt``)::

   iteration      0        1       2      3    4   5   6   7   8  9
   violations  137,944  23,978  22,358  1,201  134  29  14  13  13  0

Iteration 0 took 58 minutes (50 in ``f1``, which left 135,454). ``f1``
stopped after iteration 5 with 13 violations and one short. Here iteration 5
left 29, and four more took 7 minutes and left none, so the bound of 12 was
not reached.

The picture is the routed database (``flow/run.sh picture`` on
``5_2_route.odb``): macros in blue, cell density in grey, and no congested
gcell. The feedthrough bands lie along the north and south edges.

.. image:: r1_routed.png

The final stage's own extraction of the routed wires (OpenRCX with the
platform's rules, slow corner, in ``final.log``) gives::

   worst slack max -295.89
   worst slack min -77.74
   tns max -149350.66

That is 81 ps worse than the estimate on the global routes after repair, and
better than ``f1``'s -439.46 ps at sign-off, which is not the same
measurement. The final report lists 1,643 lines marked VIOLATED (slew,
capacitance and slack together).

Not yet run
-----------

The final stage wrote ``6_final.odb`` and the GDS (381 MB) 13 minutes after
the detailed route. Hand-off views, the clock report, the feed points and the whole sign-off with
``--record`` follow in the same build folder, so runs/signoff.csv has no row
yet and no figure of sign-off exists for ``r1``.

They never ran. The session stopped while the views were being written, and
the machine that held the build folder was replaced before the next one, so
the folder and its GDS are gone. The next release run, ``r2``
(`release_r2.rst`_), started again from an empty build folder.

.. _release_r2.rst: release_r2.rst
