Repair on the routed database: trials of the ECO stage on gcd
=============================================================

The stage ``flow/eco_route.tcl`` repairs timing on ``5_2_route.odb`` and
routes again only what the repair changed, writing ``5_3_eco.odb``. Since
9b865f7 it is the flow's stage ``route_repair`` (``flow/route_repair.tcl``,
writing ``5_3_repaired.odb``), which no run has reached yet. It was tried on ORFS's own ``gcd`` for
ASAP7 only, the one ORFS design for the kit that is installed here (402 cells,
411 nets). ORFS built it through global route at the slow corner
(``CORNER=WC``) with a 1,100 ps clock, 70 ps of hold uncertainty and no timing
repair after placement (``SKIP_CTS_REPAIR_TIMING=1``,
``SKIP_INCREMENTAL_REPAIR=1``), so that setup and hold both fail. The
project's ``detail_route.tcl`` then routed it with no violation left. The
project's stage scripts ran unchanged, with a stand-in for ``open.tcl``
outside the repository that gives them gcd's SDC and the kit's SS and FF
views. Every run used 4 threads.

Cause of the whole-design route in f1e
--------------------------------------

``extract_parasitics`` rewrites every routed wire in the database. The first
net of gcd, as written to DEF before and after extraction::

    + ROUTED M2 ( 1629 855 ) ( 1917 * )
      NEW M1 ( 1917 855 ) VIA12
      NEW M1 ( 1629 855 ) VIA12 ;

    + ROUTED M1 ( 1629 855 ) VIA12 ( 1917 * ) VIA12 ;

The router's own checker (``check_drc``) found no violation in
``5_2_route.odb`` and none after ``open_stage``, but 5,046 once the extractor
had run (2,292 Rect Only, 1,202 Min Area, 884 Short, 665 spacing and 3
enclosure markers), with no cell or net changed. The router starts from those wires. With the
repair and the reroute steps of the stage and the extracted wires left in
place, the first iteration ended with 3,608 violations, against 46 for a
whole route of the same repaired design, and the router then stopped::

    Completing 100% with 3608 violations.
    [ERROR DRT-0206] checkConnectivity error.

The pins it failed to reach were on 19 nets, every one of them a net whose
wires the stage had kept.
Run ``f1e`` extracted in the same session as well, and its 3,161,020
violations at 30% of the first iteration, against 23,924 for the whole route
of ``f1``, are the same effect at full size.

The stage now copies every wire aside before extraction
(``odb::dbWire_create`` and ``append``) and puts it back after
``write_spef`` (``attach``). After that, ``check_drc`` finds no violation
again, and the DEF of every net matches the routed database.

Other steps the stage needed
----------------------------

- ``grt::have_routes`` before ``global_route -start_incremental`` loads the
  saved guides into the global router. Without it, setup repair stopped at its
  first buffering move with RSZ-0074 (``found route to 1 pins, expected 2``),
  and with ``-start_incremental`` placed after the repair, ``repair_timing``
  crashed in ``GlobalRouter::addDirtyNet`` on a pin swap.
- Repair left 41 of the 401 routed nets without wires but with the same
  pins, which fits the nets of moves that it tried and undid. The stage routes
  every such net again with the changed ones.
- ``-end_incremental`` puts the global router's gcells back in the database
  (15 by 15 on gcd). The stage restores those of ``5_2_route.odb`` (8 by 8,
  twice the pitch) ahead of the detailed route.
- With repair_route.tcl's setup settings (``-max_passes 5 -repair_tns 100``),
  setup after the reroute was -163.37 ps, 24 ps worse than before repair. The
  stage uses the defaults.

Detailed route of the repair
----------------------------

Repair added 2 buffers for setup and 38 hold buffers (RSZ-0032 reports 3),
and legalisation moved none of the locked cells (new cells up to 1.7 um).
123 nets lost their wires: 40 new nets, 41 left without wires by repair and
42 whose pins changed. The global router rerouted 47 of them
(``GRT-0009 rerouting 47 nets``); the others kept their guides.

.. list-table:: Detailed route on gcd, 4 threads
   :header-rows: 1

   * - Run
     - Tracks assigned (vertical, horizontal)
     - Violations after iteration 0
     - Iterations
     - Router time (s)
     - Kept wires changed
     - Violations left
   * - routed base, ``detail_route.tcl``
     - 1,103, 631
     - 44
     - 4
     - 32
     - \-
     - 0
   * - ECO, extracted wires left in place
     - 1,171, 660
     - 3,608
     - 1
     - \-
     - \-
     - DRT-0206
   * - ECO, ``eco_route.tcl``
     - 1,171, 660
     - 21
     - 4
     - 20
     - 4 of 320
     - 0
   * - whole route of the same repaired design, every wire dropped
     - 1,171, 660
     - 46
     - 4
     - 35
     - 87 of 320
     - 0

Track assignment covers every guide of the design in each run, so its counts
do not show what the router worked on. The wiring of the kept nets does. The
four that the ECO route changed are two signal nets next to new cells and the
clock root and trunk (``clk``, ``clknet_0_clk``). Pin access took 3 to 4 s in
each run. The router times are for the whole of gcd in a single worker, so
they show the number of nets routed, not the area.

.. list-table:: Timing of gcd, slow corner setup and fast corner hold, extracted parasitics
   :header-rows: 1

   * - State
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - routed, before repair
     - -138.99
     - -242.13
     - -12.99
     - -92.68
   * - after repair, estimates on the changed nets
     - -156.15
     - -358.86
     - +6.79
     - 0
   * - rerouted (``5_3_eco.odb``)
     - -137.84
     - -270.95
     - +6.18
     - 0

``final.tcl`` on ``5_3_eco.odb`` gave the same figures. Hold repair worked.
Setup repair did not: the worst endpoint (``resp_msg[15]``, an output) gained
1 ps and TNS lost 29 ps. The stage took 29 s and 1.1 GB.

Failed and untested
-------------------

Clearing the guides of the nets with kept wires cut track assignment to 245
and 133 wires, but 13 violations were left after seven iterations (59 s,
2.3 GB). The stage keeps those guides.

DRT-1231 did not occur on gcd, and blocking a pin with obstructions on M1 to
M3 did not provoke it, so the stage's retry (drop the wires of the nets that
the message names and route again, at most twice) has never run. A second
``detailed_route`` in one session, after a wire had been dropped, routed it
with no violation left.

Until the trial below, nothing had run on Hornbill-BAP. Untested there were the router's time and
memory with tens of thousands of changed cells on the coarse gcells, the
memory for the copy of every wire during extraction, the project's own
``open.tcl`` (the SDC with test pins, ``check_constrained``), and the macros.

Trial on r2's routed database
-----------------------------

``flow/eco_route.tcl`` ran on a copy of ``5_2_route.odb`` of release run
``r2`` (runs/release_r2.rst) at 6 threads, beside that run's whole sign-off,
outside the build folder and outside ``make``. Four attempts, each with a
change to the stage (committed in 1f8eb34 and after):

1. With the incremental global route's estimate for the changed nets,
   electrical repair stopped on the first net (RSZ-0074): the saved guides
   loaded by ``grt::have_routes`` miss 777 nets' pins (EST-0026), for
   instance a scan input whose gcell has an M2 guide but none on its own
   layer. The estimate went back to the placement estimate.
2. Setup repair then stopped in the global router's callback for a moved
   pin (GRT-0703), on the same guides. Putting back the global router's own
   gcells did not change the missing pins (a timing session of its own,
   1,001 warnings either way). ``grt::have_routes`` also reports no routes
   once any net lacks guides, so the new nets of a repair cannot be loaded
   after it. The stage now repairs without the global router and gives each
   changed net guides of its own: its pins' gcells on their layers, and the
   pins' bounding box, one gcell wider, on M2 to M6.
3. A guide for a port's pin used a method that ``dbBox`` does not have; the
   stage stopped after repair. Fixed, and the repaired, guided database is
   now written before the route (``5_3_eco_guided.odb``).
4. Repair and guides ran through; the route was run alone on the guided
   database, twice, and both times the kernel's OOM killer stopped the
   router in its first iteration, at 34 to 35 GB, while the sign-off's
   timing audit and routing check held the rest of the memory and swap.

Figures of attempt 4, slow and fast corner in one session, routed
parasitics for kept nets and placement estimates for changed ones:

.. list-table::
   :header-rows: 1

   * - State
     - WNS setup (ps)
     - TNS setup (ns)
     - WNS hold (ps)
     - Slew misses
   * - routed, before repair
     - -431.67
     - -441.1
     - -55.02
     - 1,774
   * - after electrical repair (582 buffers, 38 resized)
     - -431.67
     - -389.0
     - -60.51
     - \-
   * - after setup repair (111 buffers, 1,483 resized, 53 removed)
     - -44.71
     - -0.24
     - -60.51
     - 172
   * - after hold repair (633 buffers)
     - -44.71
     - -1.70
     - +5.01
     - 169

Legalization moved 234 cells; 4,880 cells were added, resized or moved, and
9,882 nets lost their wires and got guides (9,880 with pins). The router's
pin access took 5 min 27 s and its first iteration reported 0 violations at
10% and 20% of the die, and 27,003 at 30%, before it was stopped, at 24, 31
and 35 GB. It also reported DRT-1231 (a pin without access point, a scan
enable of ``u_ingress5``) in that first iteration, so the retry of the stage
will run. The router holds every kept wire in its queries, so at this size
the stage needs the whole machine, as the detailed route stage does; it has
not been run to its end, and its routed slack is unknown. The stage is not
in ``flow/run.sh``.
