Repair on routed parasitics: run f1e
====================================

Run ``f1e`` tried the repair that run ``f1`` left to an ECO on its routed
database (RTL 85d69e5, 13 routing violations). A scratch stage read
``5_2_route.odb`` of ``f1`` at both corners, extracted the routed wires with
the kit's rules and read them back as SPEF, then ran electrical, setup and
hold repair. Nets that repair changed took the placement estimate. Only the
added and resized cells were legalized, the other cells being locked, and the
nets whose pins changed or moved lost their wires and guides and were routed
globally again. The stage's own timing before repair equals the sign-off of
``f1`` to the picosecond, so the extraction is the same.

.. list-table:: Repair on the routed database of f1, slow corner
   :header-rows: 1

   * - Step
     - Time
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Slew misses
     - Capacitance misses
   * - routed, before repair
     - \-
     - -439.46
     - -265.55
     - -146.57
     - 3,862
     - 126
   * - electrical repair, nets cut at 150 um
     - 54 s
     - -351.01
     - -132.75
     - -146.57
     - 489
     - 1
   * - setup repair, two passes
     - 329 s
     - -49.19
     - -0.27
     - -146.57
     - 267
     - 1
   * - hold repair, 9,220 buffers
     - 296 s
     - -49.19
     - -0.41
     - -78.59
     - 267
     - 1

Setup repair took the reset copies' buffer trees and the queue manager's
credit paths from thousands of failing endpoints to nine. The worst left is
the enable of the feedthrough's first clock gate from ``ft_in_valid``::

    final |  13 | 1108 | 167 | 0 | 36 | +0.0% | -49.187 | -5065.7 | -271.1 | 9 | u_ft.u_gate_stage1.u_icg/ENA

Both feedthrough stages were placed in the south band (stage 1 at y = 6 to
18 um), so that input ran about 235 um from the north edge. The slew misses
left are clock nets, which electrical repair does not touch (worst
``clkbuf_leaf_7_u_ingress5.gclk/A``, 455.88 ps against 320 ps). Hold repair
stopped with RSZ-0064 at -78.59 ps on scan inputs between ingress gather
buffers. 21,861 cells were added or resized, the largest move was 24.3 um,
and 39,524 nets lost their wires.

Detailed route of the repair
----------------------------

The detailed router did not route the changed nets alone. It assigned tracks
to as many wires as the whole route of ``f1`` (1,000,299 vertical and 700,183
horizontal against 946,986 and 666,032), read the kept wires as obstacles, and
reported 3,161,020 violations at 30% of its first iteration, where the whole
route of ``f1`` had 23,924. It held 34.8 GB and was stopped. The first try had
dropped every guide (3,162,708 violations at the same point), and two earlier
tries of the repair stopped at once: the global router in incremental mode on
guides read from the database (GRT-0703), and the global-route estimate over
those guides on the detailed router's coarser gcells (RSZ-0074).

On this router an ECO on a routed database therefore costs a whole detailed
route, about three hours at this size. The repair moves to the global-route
stage, with the same split of parasitics: the global-route estimate for every
net, read back as SPEF, and the placement estimate for the nets that repair
changes. ``f1e`` wrote no database beyond its repaired placement.
