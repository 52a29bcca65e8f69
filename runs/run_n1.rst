Run n1: the changed flow and RTL to the detailed route
======================================================

Run ``n1`` is ``flow/run.sh`` at 8 threads from synthesis to the repair after
global route, on main at 6380e0d: the RTL with the timing changes after the
freeze (the credit reset copies and registered CREDIT strobes, the first
read-data buffers, the ingress urgency a cycle ahead, one credit lookup a
queue), the outline fixed at RTL freeze, scan flops free for sizing and Vt
swaps, cloned clock gates with the tree built on the root nets only, global
routes with layers assigned by resistance, and the repair stage of 6113893,
which routes only the changed nets. Run ``n1b`` took ``n1``'s placed
database through the tree stage of 2af667b (the tree of ``r2``) and the same
global route and repair, at 6 threads beside it. Neither was detail-routed.

Stages
------

.. list-table:: Slow corner, both corners in the repair stage; stage times at 8 threads beside other runs
   :header-rows: 1

   * - Stage
     - ``n1`` WNS (ps)
     - ``n1`` TNS (ns)
     - ``n1`` hold (ps)
     - ``n1b`` WNS (ps)
     - ``n1b`` TNS (ns)
     - ``n1b`` hold (ps)
     - ``n1`` time
   * - synthesis (205,051 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9 min
   * - electrical repair after placement
     - -466.14
     - -284.24
     - \-
     - \-
     - \-
     - \-
     - 42 min
   * - setup repair after placement
     - -30.96
     - -0.27
     - \-
     - \-
     - \-
     - \-
     - 19 min
   * - after the tree and its repair
     - -63.35
     - -6.21
     - -2.09
     - -88.08
     - -6.29
     - -0.95
     - 28 min
   * - global route
     - -42.35
     - -8.58
     - -11.76
     - -74.72
     - -7.70
     - -18.71
     - 23 min
   * - repair, in the stage
     - +4.82
     - 0.00
     - +5.00
     - -15.74
     - -0.07
     - +5.00
     - \-
   * - repair, on the new routes
     - -22.69
     - -0.22
     - -13.77
     - -78.17
     - -0.61
     - -14.03
     - 26 min

Each stage now predicts the next within about 35 ps, against 628 ps from
the tree to global route and 266 ps across the reroute in ``r2``. Global route
reads 21 ps better than the tree stage, because the placement estimate's
average wire is slower than the M6 and M7 that long nets now take. The
repair's own estimate is still optimistic by 27 ps on setup and 19 ps on
hold: the stage routed 76,521 nets again (74,783 in ``n1b``), not only the
nets of the 1,143 hold buffers, 499 repair buffers and 1,371 resized cells,
since legalizing the new buffers moved their neighbours. Global route had no
overflow (36.01% of the capacity used, 2,901,195 um of wire).

``n1``'s cloned tree (2,570 gate copies) ends 55 ps better than ``n1b`` at
every stage after the tree, so the flow keeps it. It needed 9,563 hold
buffers after the tree against 1,865 with ``r2``'s tree; ``r2`` itself had
9,612. Electrical repair after placement took 42 minutes against 3 in ``r2``.
Trial ``tp1``'s same stage, without the freed scan flop sizes and on the same
loaded machine, took 2 minutes, so the flow now frees the scan flops in the
timing repairs only.

Clock figures
-------------

The flow's clock report (``flow/run.sh clocks`` on ``5_1_repaired.odb``,
one corner a session, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``n1``, slow
     - ``n1``, fast
     - ``g1`` (``r2``'s tree), slow
   * - core_clk register arrivals, min, mean, max (ps)
     - 392.5, 450.5, 539.3
     - 232.3, 267.0, 339.8
     - 442.7, 553.0, 623.7
   * - port registers of the flow's count, spread about their mean (ps)
     - -18.2 to 22.6 (20 registers)
     - -15.0 to 19.3
     - -12.6 to 10.4 (17 registers)
   * - hold buffers
     - 10,706 (394 in channel 3)
     - \-
     - 4,688

The flow's clock report counts as port registers only the flops that a port
reaches through buffers, 20 of them, while sign-off's port skew judged 3,046
in ``r2``; sign-off's figure and the clock slew at TT wait for a routed run.
The mean insertion fell by 103 ps and the spread of register arrivals from
181 to 147 ps. The spread that is left is mostly the gate copies' own delay
into their loads.

Placement by the data flow
--------------------------

Trial ``tp1`` ran the placement with ``-timing_driven`` on ``r2``'s netlist and
took it to global route with layers assigned by resistance. The global
placement alone took 2 h 29 min on the loaded machine (4 min without the
option), and the result was no better:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tp1``, timing-driven (ps)
     - ``g1``, routability-driven (ps)
   * - after electrical repair
     - -367.04
     - -315.43
   * - after setup repair
     - -20.07
     - -0.96
   * - after the tree
     - -46.97
     - -52.79
   * - global route (TNS)
     - -59.29 (-6.48 ns)
     - -56.92 (-6.32 ns)
   * - global route wire
     - 3,163,950 um
     - 2,981,904 um

Global placement stays routability-driven. The unit picture and the regions
of the bank arbiters are in unit_placement.rst.

The picture is ``n1``'s repaired global route (``flow/run.sh picture``).

.. image:: n1_repaired.png

Detailed route
--------------

``n1``'s repaired global route went into the detailed route stage of 7aff5f5
(twelve iterations, the stage's 300-minute timeout, 12 threads), from 22:43
on 2026-12-24. From 23:46 trials ``t1``, ``t1b`` and ``t2`` (`run_t1.rst`_),
helpers' simulations and a CI run shared the machine, and the swap file held
up to 10 GB. Pin access took 5 minutes. The router peaked at 45.5 GB.

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 117,403
     - 57
   * - 1
     - 20,099
     - 46
   * - 2
     - 18,045
     - 45
   * - 3
     - 2,887
     - 25
   * - 4
     - 2,063
     - 13
   * - 5
     - 1,779
     - 11
   * - 6
     - 1,632
     - 9
   * - 7
     - 1,564
     - 15
   * - 8
     - 1,508
     - 16
   * - 9
     - 1,420
     - 37
   * - 10
     - 1,387 at 40%, stopped
     - \-

The timeout stopped the router in its eleventh iteration, and no database
was written, so the routed repair, the final stage and sign-off did not run.
The flow now stops the router after eight iterations (1745e8e).

From the fourth iteration on, nearly all violations lay over banks 1 and 2
(x 80.7 to 116.2 um, y 100 to 160 um). After the seventh iteration
(route_drc.rpt-6.rpt)::

  820 Short on M6
  225 Lef58EolKeepOut on M6
  150 Lef58CutSpacingTable on V5
   86 Metal Spacing on M4
   78 Lef58EolKeepOut on M5

and the instances named most often were banks 1 and 2 (45 each), with nets
of bank 1's read data among the nets named most. The SRAMs obstruct M1 to M4,
and the grid has M5 and M6 straps at a 5.4 um pitch across them, so over the
bank row M6 carries all horizontal routing. Global route reported no overflow
there, yet its M6 guides over the pair are far denser than over the other
pairs (a query of the guides in ``5_1_repaired.odb``, y 80 to 164 um):

.. list-table::
   :header-rows: 1

   * - Over
     - Nets with M6 guides
     - M6 guide length (um)
     - Width (um)
     - Full crossings
   * - banks 1 and 2
     - 1,341
     - 37,376
     - 35.5
     - about 1,050
   * - banks 3 and 4
     - 1,032
     - 23,420
     - 35.4
     - about 660
   * - banks 5 and 6
     - 882
     - 22,097
     - 35.5
     - about 620

The pair's 84 um height holds 1,312 M6 tracks at the 0.064 um pitch, less
about a tenth for the straps, so the guides over banks 1 and 2 ask for about
nine tenths of M6 there, against about half over the other pairs. The M5 and
M6 straps' vias take more tracks than that share near each strap. The global
router's adjustment, which is the same over the banks as elsewhere, does not
see this.

What was not run
----------------

The routed-database repair stage, the final stage, the views and sign-off of
``n1``, and so sign-off's own clock slew, port skew, slew and capacitance
figures. The bench, coverage and mutants ran on the RTL of
``n1`` (runs/rtl_timing.rst, runs/mutant_survivors.rst).

.. _run_t1.rst: run_t1.rst
