Release run r9: the precedence mend, from a clean build folder
=============================================================

Run ``r9`` lays out the RTL of 7214d0e, which adds the remapped queues'
precedence mend (71e1d1a) to the RTL of fa16440. It does not hold the
first-beat mend of 2f24282, which came later in the same session, so it is
not a release of the change set. It runs so that a routed database of nearly
the final RTL exists for the stages after the detailed route, which no run
has finished since ``r2``. Its clone was taken from main at 7214d0e into
/var/cache/hornbill/rel9, with ``build`` a link to a folder beside it, and
``FLOW_THREADS=8 make signoff JOBS=4 SIGNOFF_ARGS=--record`` started at 06:32
on an empty build folder. The machine had again been replaced, so no earlier
build folder was left.

.. list-table:: Stage results, slow corner, placement estimate unless stated
   :header-rows: 1

   * - Stage
     - End
     - r9
     - r8 (RTL of b93c4ff)
   * - synthesis
     - 06:47
     - 216,024 cells, 41,071 um2
     - 215,176 cells, 41,005 um2
   * - floorplan to electrical repair
     - 06:58
     - WNS -484.33 ps, 45,871 um2
     - -304.26 ps, 45,851 um2
   * - setup repair
     - 07:22
     - WNS +0.12 ps, 0 endpoints failing; 45,880 um2
     - -33.89 ps, TNS -0.03 ns
   * - clock tree and its repair
     - 07:45
     - WNS -49.57 ps, TNS -4.11 ns, hold -8.36 ps, 4,633 hold buffers;
       47,671 um2
     - -49.14 ps, hold -4.70 ps, 3,354 hold buffers
   * - global route
     - 08:18
     - no overflow (37.23% usage); WNS -51.11 ps, TNS -13.88 ns, hold
       -3.48 ps
     - no overflow (36.73%); -71.94 ps, TNS -11.73 ns, hold -7.44 ps
   * - repair after global route, changed nets routed again
     - 08:36
     - WNS -8.96 ps, TNS -0.08 ns, hold -1.03 ps; 47,806 um2
     - -5.45 ps, TNS -0.09 ns, hold +2.21 ps; 47,808 um2

The worst path after electrical repair runs from ``u_ingress0.lw_req`` into
``u_ingress5.cur_cell[7]`` (-484.3 ps, a timing session of its own on
``3_3_resized.odb``), through the ingress units' shared link-write logic,
and not through the logic that 71e1d1a adds. The setup repair's first pass
left -90.31 ps on 990 endpoints (worst ``u_sched1.eg_full[6]``), and its second
pass cleared them.

In the repair after global route, setup went from -38.88 ps to +10.00 ps with
799 and then 265 cells resized (988 of them to another threshold) and 17
buffers, and 138 hold buffers took hold from -3.54 ps to +5.02 ps, with 166
pins left over the slew limit. The legalization placed 12,031 new or resized
cells and held 233,831, and the global router routed 2,187 nets again, after
which the estimate reads -8.96 ps and hold -1.03 ps.

The detailed route started at 08:36 at 12 threads, with pin access taking
6 min 43 s. Run ``r10`` (the change set with every mend, release_r10.rst) ran
its stages before the detailed route beside it, at four threads and a lower
priority, with the sign-off bench, a mutant check, helpers' simulations and
formal runs also on the machine. Iteration 0 took 1 h 22 min (1 h 12 min with
pin access in ``r8``) and left 125,796 violations (124,225 in ``r8``), most of
them end-of-line keep-outs and rechecks on M2:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1464      0   1346      0    402      0    318      0
   EOL                  0   5624      0   1433      0   2382      0    450      0    331      0     21
   Metal Spacing      313   1758      0   4933      0   1738      0    307      0    409      0     52
   Recheck             37  15876      0  12401      0   5869      0   2745      0   1094      0    207
   Short                0   6130    288   1958    160   1972    259    342    112    930     27    188
   eolKeepOut           0  32622      0   5102      0  10556      0   2121      0   1440      0     78

The router held 42.7 GB at its largest. At 10:24, with ``r10``'s global route
beside it, the machine had 115 MB of memory left and nothing swapped out, and
a guard script stopped ``r10`` to keep the router alive.

The route was stopped at 11:04, 57 minutes into iteration 1. At ``r8``'s pace
its last iterations would have ended after 12:30, past the landing, which ends
every run, and a route that is stopped writes no database. The machine was
given to ``r10``, whose RTL holds every mend, so that its global route and the
repair after it could end within the session. ``r9`` therefore has no routed
database. Its build folder holds every stage through ``5_1_repaired.odb``.

The picture is that database (``flow/run.sh picture`` on
``5_1_repaired.odb``, made after the route was stopped): macros in blue,
cell density in grey, and no congested gcell.

.. image:: r9_repaired.png
