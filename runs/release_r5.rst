Release run r5: make signoff from a clean clone of 9d48ea7
==========================================================

Run ``r5`` is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of main at 9d48ea7, whose build folder (a link to a folder outside the
checkout) started empty. It was started at 00:57 on 2026-12-26 on a new
machine, since the one that ran ``r4`` had been replaced with its build
folder. The RTL is the change set that mends the function faults seen at the
ports (README, section Status), merged at 9d48ea7, and the flow is ``r4``'s.
Stages ran at 8 threads, beside bench, mutant and seed-sweep runs on the same
machine.

.. list-table:: Stage times and results, slow corner unless stated, against r4
   :header-rows: 1

   * - Stage
     - Time
     - r5
     - r4
   * - synthesis
     - 12 min
     - 213,966 cells, 40,890 um2
     - 205,739 cells, 39,983 um2
   * - floorplan to global placement
     - 6 min
     - HPWL 1.87e6 um, no routability inflation
     - HPWL 1.80e6 um
   * - scan stitch, electrical and setup repair
     - 18 min
     - WNS -438.39 ps after electrical repair, -194.76 ps after setup
       repair, TNS -0.77 ns; 45,754 um2 (56%)
     - -385.23 ps, then -39.46 ps, TNS -0.08 ns; 44,740 um2 (54%)
   * - clock tree and its repair
     - 20 min
     - WNS -244.09 ps, TNS -6.90 ns, hold -3.34 ps, 5,165 hold buffers;
       47,601 um2
     - -70.66 ps, TNS -5.11 ns, hold -1.75 ps, 4,625 hold buffers
   * - global route
     - 28 min
     - no overflow (36.02% usage); WNS -135.44 ps, TNS -11.85 ns, hold
       -2.08 ps
     - no overflow (35.28%); -46.45 ps, TNS -10.07 ns, hold -4.25 ps

The change set adds 4.0% to the synthesized cells. Its new logic sets the
clock: after the setup repair on the placed database, 32 endpoints fail, all
of them read requests of the egress schedulers. The worst paths start at an
ingress's count of words written for its packet in progress and end at
scheduler 5's read row, bank, urgency and drain flops (-194.8 ps from
``u_ingress1.ip_words[2]`` to ``u_sched5.rd_row[7]``, about 20 gate levels
and four wire buffers), and the rest start at scheduler 4's read request and
end at the next request's row and bank in schedulers 3 and 4 (-27.4 ps)::

   Startpoint: u_ingress1.ip_words[2]$_SDFF_PP0_
   Endpoint: u_sched5.rd_row[7]$_SDFFE_PP0P_
     1   81.3   81.3 v u_ingress1.ip_words[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    10   98.3  260.5 v _212830_/Y (BUFx4f_ASAP7_75t_SL)
     7   37.6  428.4 ^ _213773_/Y (OA21x2_ASAP7_75t_SL)
     5   40.4  662.6 ^ _214264_/Y (OA211x2_ASAP7_75t_SL)
    10   52.3  785.0 ^ _244004_/Y (BUFx3_ASAP7_75t_SL)
     1   79.5 1025.8 ^ _371026_/Y (AOI21x1_ASAP7_75t_SL)
         29.3 1055.1 ^ u_sched5.rd_row[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
              -194.8   slack (VIOLATED)

The read permission of a packet still being written compares the live count
with the next word in the same cycle as the scheduler chooses between its
prepared packets, so the two preparations ahead of the packet being read
lengthen a path that was already the block's longest. These paths were read
in a timing session of their own on ``3_3_placed.odb`` with placement
parasitics.

The run was stopped at 02:22, in the repair after global route, because the
read paths were cut at 03d457d and release run ``r6`` started from that
commit. Its databases through the global route stay in its build folder.

.. figure:: r5_groute.png

   ``r5``'s global route (``5_1_grt.odb``): macros in blue, cell density in
   grey, no congested gcell.

The bank pairs on ``r5``'s global route (``flow/run.sh banks``):

.. list-table::
   :header-rows: 1

   * - Pair
     - Crossing nets
     - M6 guides (um)
     - ``b0``, RTL of ``r4`` (`bank_m6.rst`_)
   * - banks 1 and 2
     - 628
     - 19,311
     - 976, 26,295
   * - banks 3 and 4
     - 612
     - 16,191
     - 556, 14,427
   * - banks 5 and 6
     - 691
     - 13,800
     - 760, 14,137

With the changed RTL the placer no longer piles M6 over banks 1 and 2 as it
did in ``b0``, ``r3`` and ``r4``: the pair carries 1.2 times the M6 of the
next, against 1.8 times. Whether the detailed route's cluster goes with it
is not known, since no detailed route of this RTL has run.

.. _bank_m6.rst: bank_m6.rst
