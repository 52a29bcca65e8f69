Trial t1: clock gates sized up and scan chains by leaf
======================================================

Trial ``t1`` takes the placed database of run ``n1`` (`run_n1.rst`_) through
a changed tree stage and then the global route and repair stages of main
(6113893), at 3 threads beside ``n1``'s detailed route. Trial ``t1b`` repeats
the repair stage on ``t1``'s global route with the unchanged cells locked
during legalization. Neither was detail-routed.

Stage times at 3 threads, beside the detailed route of ``n1`` and with the
swap file in use: the tree stage 22 minutes, global route 28, repair 26
(``t1``) and 14 (``t1b``).

Clock slew and the gate stage
-----------------------------

Since the gates were cloned at the leaves (6380e0d), each gate copy drives up
to 12 registers directly, and every gate is ICGx1. A timing session of its
own at the typical corner on ``n1``'s repaired global routes found 17,630
register clock pins over the 60 ps clock slew limit, worst 116.4 ps at
``u_ingress0.wr_data[115]``, all of them behind gates. The free leaves, driven
by BUFx12f, stay under the limit. Swapping every gate in place on the same
routes gave:

.. list-table:: Gate stage on ``n1``'s repaired global routes, 2,698 gates and 20,996 gated clock pins
   :header-rows: 1

   * - Gate
     - CLK to registers, SS (ps)
     - Worst register clock slew, SS (ps)
     - CLK to registers, TT (ps)
     - Worst register clock slew, TT (ps)
   * - ICGx1 (``n1``)
     - 66.7
     - 183.6
     - 43.6
     - 116.4
   * - ICGx2
     - 45.9
     - 94.7
     - \-
     - \-
   * - ICGx3
     - 41.7
     - 66.3
     - 28.1
     - 42.8
   * - ICGx4
     - 40.6
     - 52.4
     - 27.7
     - 34.2

The tree stage now swaps every gate to ICGx3 before the tree is built, so
that the tree builder sees their clock pins as they will be. ICGx4 gains
little more.

Scan chains and hold buffers
----------------------------

Of the 9,563 hold buffers that ``n1``'s tree stage added, the chains of 5,006
ended on scan inputs. The chains were stitched by clock gate at placement,
before the gate copies and leaf clusters existed, so 18,750 neighbours in a
chain sat on different clock leaves. The tree stage now reorders each chain
once the tree is built. A chain keeps its flops and its first and last flop,
and visits one leaf's flops before the next, leaves and flops each in
nearest-neighbour order::

  scan chains by leaf: 16 chains, 30896 scan inputs moved, leaf changes 18750 before and 5143 after
  scan chain length 172583 um before and 98184 um after

Results
-------

.. list-table:: Slow corner unless stated; global-route estimates from the global route on
   :header-rows: 1

   * - Figure
     - ``n1``
     - ``t1``
     - ``t1b``
   * - setup after the tree and its repair
     - -63.35 ps, TNS -6.21 ns
     - -44.55 ps, TNS -1.20 ns
     - as ``t1``
   * - hold endpoints before hold repair
     - 6,912, worst -146.99 ps
     - 3,119, worst -133.87 ps
     - as ``t1``
   * - hold buffers of the tree stage
     - 9,563
     - 5,276
     - as ``t1``
   * - of which chains end on scan inputs
     - 5,006
     - 1,362
     - as ``t1``
   * - global route
     - -42.35 ps, TNS -8.58 ns, hold -11.76 ps
     - -45.17 ps, TNS -2.76 ns, hold -4.75 ps
     - as ``t1``
   * - global route wire length
     - 2,901,195 um
     - 2,829,013 um
     - as ``t1``
   * - repair after global route, in the stage
     - +4.82 ps
     - -3.44 ps
     - -3.44 ps
   * - on the new routes (nets routed again)
     - -22.69 ps (76,521)
     - -74.94 ps (75,523)
     - -4.53 ps, TNS -0.01 ns, hold +0.79 ps (2,018)
   * - register clock pins over 60 ps at TT
     - 17,630, worst 116.4 ps
     - 1, worst 66.6 ps (``u_ingress0.head_masked[29]``)
     - not measured
   * - port registers beyond 47.15 ps of the mean, SS
     - 49 of 3,047, worst +67.7 ps
     - 33 of 3,047, worst +56.1 ps
     - not measured
   * - the same at TT
     - 25, worst +63.9 ps
     - 33, worst +56.2 ps
     - not measured

Port registers are those that an input port reaches, or that reach an output
port, through logic, with the test pins, resets and clocks left out, which
gives 3,047 (release run ``r2``'s sign-off counted 3,046). The flow's clock
report counts only the 20 that a port reaches through buffers, and does not
predict this check. The registers still beyond the bound are the feedthrough's
output stage at the south-east corner and at x of about 170 um, behind gates
eleven and twelve levels from the clock pin on the west edge.

The worst path on the new routes is the same in both runs, from
``u_sched4`` into ``u_qmgr.cr_nonzero[78]``, with the capture clock 50 ps
(``t1``) and 64 ps (``n1``) before the launch clock. ``t1`` loses more on its
data wires after the reroute (slews of 211 to 329 ps on the path), so the gap
between the stage's own figure and the new routes comes from routing about a
third of the nets again, not from the tree. The legalizer had moved enough
neighbours of the new and resized cells to make those 75,523 nets.

In ``t1b`` the repair stage locks every cell that repair left unchanged while
it legalizes, as the repair of the routed database already did. Only the
2,018 nets of new, resized and moved cells were routed again, the stage ended
within 1.1 ps of its own figure, and it took 14 minutes against 26::

  11751 new or resized cells legalized, 224084 held
  [INFO GRT-0009] rerouting 2018 nets.
  worst slack max -4.53
  worst slack min 0.79
  tns max -14.89

One pin stays over the slew limit on the estimate in ``t1`` and ``t1b``
(``_284152_/A2``, 473.7 ps against 320 ps), on a net that the repair did not
change.

Trial t2: late port gates one level up
--------------------------------------

Trial ``t2`` ran the tree stage of d42ea4b (gates as ICGx3, registers moved
off branch nets, chains by leaf) with one more step, which is not kept in the
flow: every gate whose port registers arrived more than 25 ps after the mean
on the placement estimate was clocked from the net one level up. Then global route and the repair with locked legalization, at
3 threads beside ``n1``'s detailed route::

  2 registers moved from branch nets to leaf nets
  68 gates of late port registers clocked one level up (mean arrival 441.9 ps)

.. list-table:: Slow corner unless stated; clock figures from the flow's clock report on the repaired global routes
   :header-rows: 1

   * - Figure
     - ``t1``
     - ``t2``
   * - setup after the tree (TNS), hold buffers
     - -44.55 ps (-1.20 ns), 5,276
     - -44.55 ps (-1.14 ns), 5,650
   * - global route setup, hold
     - -45.17 ps, -4.75 ps
     - -35.91 ps, -9.76 ps
   * - repair, in the stage and on the new routes (nets routed again)
     - -3.44 ps; -4.53 ps in ``t1b`` (2,018)
     - +4.13 ps; -2.48 ps, TNS -0.02 ns, hold +0.59 ps (2,393)
   * - register clock pins over 60 ps at TT
     - 1, worst 66.6 ps
     - 0, worst 42.2 ps
   * - port registers beyond 47.15 ps of the mean, TT
     - 33, worst +56.2 ps
     - 305, worst +90.4 ps
   * - the same at SS
     - 33, worst +56.1 ps
     - 328, worst +91.5 ps
   * - core_clk register arrivals at SS, min, mean, max
     - \-
     - 367.0, 428.8, 520.3 ps

The move of registers off branch nets cleared the last clock pin over the slew
limit. Clocking the late gates one level up made the port skew far worse: the
moved gates hang on branch nets far from their drivers, and every leaf on
those nets arrived later. The step is not in the flow. The port skew of
``t1`` (33 registers, +56 ps) remains the best figure, and the feedthrough's
output registers at the south edge remain the cause.

The picture is ``t2``'s repaired global route (``flow/run.sh picture``): macros
in blue, cell density in grey, no congested gcell.

.. image:: t2_repaired.png

Trial t1c: late clock branches on SLVT cells
--------------------------------------------

Trial ``t1c`` is a timing session on ``t1``'s repaired global routes
(``5_1_repaired.odb``, slow and fast corners, global-route estimate), which
traced the clock of the late port registers and then tried the step that is
now ``flow/clock_balance.tcl``. Its scripts stayed outside the repository.

The tree builder gives the registers and the clock gates trees of their own
under one root buffer (``core_clk_regs`` and ``core_clk``). At SS the gated
and the free registers arrive at the same mean (428.2 and 428.3 ps over
20,996 and 14,524 registers), since the gates' clock pins arrive 43.6 ps
earlier on average (384.6 ps). The gates' tree is unbalanced at the south
edge, though: gated registers below y = 60 um arrived at 461.8 to 471.0 ps
on average against about 425 ps elsewhere, and the gates' clock pins there
up to 444.4 ps. The path to ``u_ft.ft_out_data[506]``, arrival at each cell's
clock input::

  clkbuf_6_42_0_core_clk      BUFx12f_L  (336.9, 115.0)  301.7 ps
  clkbuf_leaf_640_core_clk    BUFx12f_L  (326.5,   7.8)  399.1 ps
  u_ft.u_gate_stage2.u_icg_leaf63  ICGx3_R  (333.0, 7.6)  444.3 ps
  u_ft.ft_out_data[506]       SDFHx1_L   (330.7,   6.2)  485.1 ps

The last branch of the gates' tree runs 107 um from a level-6 buffer in the
bank row to a leaf buffer at the south edge and takes 97 ps, against about
30 ps for the branches above it.

The step swaps clock buffers and gates to their SLVT twins, which have the
same footprint and pins, where every register below the cell arrives more
than 20 ps after the mean of the core_clk registers:

.. list-table:: ``t1c``, slow corner, port registers as in the clock report (3,047)
   :header-rows: 1

   * - State
     - Cells swapped
     - Registers about the mean
     - Port registers about the mean
     - Beyond 47.15 ps
     - Setup, hold
   * - ``t1`` as repaired
     - 0
     - -39.4 to +66.8 ps (mean 429.1 ps)
     - -28.8 to +56.1 ps
     - 33
     - -74.94 ps, -1.11 ps
   * - every such level at once
     - 315, then 51
     - up to +26.3 ps
     - -51.6 to +25.4 ps
     - 33 (early ones)
     - -84.77 ps, -47.77 ps
   * - one level a round from the leaf (the flow's step)
     - 259, 47, 37, 1 in four rounds
     - -38.7 to +21.0 ps (mean 424.5 ps)
     - -31.8 to +19.8 ps
     - 0
     - -74.94 ps, -34.48 ps

Swapping every level at once sped the late branches by up to 75 ps, which
took registers just past the threshold far ahead of the mean. One level a
round keeps each register near the threshold. The step took 57 s. Hold fell
by about 33 ps, since the sped-up registers launch earlier into registers
whose clock did not move; the stage's hold repair follows. ``t1``'s figures
here are on the routes before the locked legalization of ``t1b``.

What was not run
----------------

No trial was detail-routed or signed off. The port skew and clock slew
figures come from timing sessions of their own on global-route estimates,
not from sign-off's extraction. The single clock pin over the slew limit at
TT and the 33 late port registers remain.

.. _run_n1.rst: run_n1.rst
