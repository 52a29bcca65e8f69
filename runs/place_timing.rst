Placed setup timing at 943 ps
=============================

These runs take the RTL through synthesis and placement, with scan flops, clock
gates, 5% OCV and the clock uncertainties, and read the slow corner at the end of
``repair_timing`` with placement parasitics. The aim at placement is a worst
slack of -47 ps or better. Run ``p2`` used the flow of 9c4ee61, ``p3`` to ``p6`` the flow of f6793fe, which
moves each bank pair to clear the M5 straps, and ``p7`` the flow of 6239e4d,
which also cuts every net at 150 um in electrical repair.
Each run took 4 threads, about 10 minutes for synthesis and 20 for placement.

Cause and fix
-------------

At ``p2`` the worst path began at the buffer manager's ``FREE_CELLS`` register,
crossed to the compare with the reserve R, the start and allocation grants, and
ended on the link entry of ingress 0 (66 endpoints). R is now kept one-hot and
``FREE_CELLS`` is kept compared with every value that R + 7 can take, both in
registers, so a grant waits only on an AND-OR of flops. The unit pair has had no
failing endpoint since ``p3``.

The scheduler's commit of a slot (``eg_begin``, ``packet_credit``,
``sent_count``) waited on the slot's credit, which was a compare of the last
spend's channel followed by a 32-way select of the queue manager's credit flags.
At ``p3`` this was the worst path, -131.7 ps from ``u_sched2.ctx_chan[4]``, with
seven wire buffers between the compare and the select. The last spend's channel
is now a mask in flops, so each slot's credit is one select from a vector made
of flops. The abort flag of the oldest descriptor is looked up a cycle after the
descriptor is registered, and a slot found safe through that sample commits in
the following cycle. The two packet credits are formed ahead of the commit,
but synthesis folds the select back into one adder unless the two sums are
kept (the ``p4`` path still ends in an ``XNOR2``).

In the queue manager the admission and the dequeue grant fanned out from single
flops into the eligibility, head and count registers of every queue
(``grant_pick`` to ``qe_link``, -51.5 ps). Each queue now has a flop of its own
for the admission, the grant flag and link have their own flops, and the
eligibility flags no longer select on the bypass. A bypass is offered only to a
queue that is not remapped, whose target is then its own egress, so the flags
are unchanged wherever they count. Both credit targets are looked up by channel
first, and the aborted cell count, which reaches all 32 limit tests, is kept in
four copies.

The word count that each ingress shows the schedulers was a select on the
closing flag between two counters (``u_ingress2.closing`` to
``u_sched4.rd_drain``, -89.2 ps at ``p3``). It is now a register formed from the
next values. Both fields of the link entry load whenever no entry waits, so the
allocation and bank grants reach only the flag that chooses between them.

``p5`` added a copy of the word count for each scheduler in every ingress (60
flops an ingress), and ``p6`` dropped the copies again and let every slot commit
a cycle after its start check. Both also compared each slot's count before the
view select, formed the shown count for a bank grant and for none, and kept the
prepared sums of the packet credit, the sent count and the gather level with
``keep``. Neither run was committed. Both got worse in every unit pair,
including the queue manager's own paths, whose RTL is the same as at ``p4``
(worst -9.8 ps at ``p4``, -80.7 ps at ``p5``, -108.2 ps at ``p6``). The runs
therefore do not separate the effect of each change from the change in
placement. At ``p6`` the worst path is again the word count, from
``u_ingress4.ip_words[0]`` to ``u_sched5.rd_bank[0]`` (-164.1 ps), with weak
cells that setup repair did not reach, since it works on 1% of the failing
endpoints.

``p7`` changed only the scheduler of ``p4``: its word reads now decide on the
ingress state of the last cycle, as its link entry fetches already did. The
ingress to scheduler paths no longer fail, and TNS fell to -0.57 ns on 60
endpoints, but the worst path moved to the dequeue answer,
``u_qmgr.dr_push`` to ``u_sched1.dq_req`` (-95.8 ps), and the first beat takes
14 cycles. It was not committed, since the worst slack got worse.

Results
-------

The first line is the end of setup repair at ``p2`` and the second at ``p4``::

    final |  4 | 1227 | 31 | 0 | 16 | +0.0% | -80.507 | -8178.8 | -10235.0 |  560 | u_ingress0.lw_entry\[15\]$_SDFF_PP0_/D
    final |  0 | 1498 | 25 | 0 | 10 | +0.0% | -59.673 | -4874.6 |  -1043.5 |  104 | u_sched5.rd_row\[4\]$_SDFFE_PP0P_/D

.. list-table:: Slow corner, ideal clocks, 5% OCV and uncertainties, placement parasitics
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - WNS before repair (ps)
     - Area (um2)
     - First beat (cycles)
   * - ``p2``
     - 0cc5344
     - -80.4
     - -10.1
     - 560
     - -493.8
     - 43,905
     - 13
   * - ``p3``
     - d726768 without the word count register, the credit mask, the channel-first lookup and the copies of the aborted cell count
     - -131.7
     - -10.5
     - 477
     - -531.8
     - 44,324
     - 13
   * - ``p4``
     - d726768
     - -59.7
     - -1.04
     - 104
     - -242.6
     - 44,415
     - 13
   * - ``p5``
     - d726768 with a word count copy for each scheduler
     - -94.0
     - -27.1
     - 1,115
     - -315.4
     - 44,669
     - 13
   * - ``p6``
     - d726768 with every commit a cycle after its start check, the word count selected by the bank grant, per-slot compares and kept sums
     - -164.1
     - -45.8
     - 1,474
     - -343.5
     - 44,603
     - 14
   * - ``p7``
     - d726768 with the scheduler's word reads on the ingress state of the last cycle
     - -95.8
     - -0.57
     - 60
     - -344.2
     - 44,607
     - 14

Still open
----------

The best worst slack is that of ``p4`` (d726768), 12.7 ps short of the aim. Its failing
endpoints by unit pair are:

.. list-table:: Failing endpoints at ``p4`` by unit pair
   :header-rows: 1

   * - Unit pair
     - Failing
     - Worst (ps)
     - Worst path
   * - ingress to scheduler
     - 21
     - -59.7
     - ``u_ingress2.ip_words[3]`` to ``u_sched5.rd_row[4]``
   * - queue manager to scheduler
     - 8
     - -28.2
     - ``u_qmgr.cr_nonzero[35]`` to ``u_sched3.packet_credit[2]``
   * - scheduler to scheduler
     - 6
     - -13.9
     - ``u_sched3.packet_credit[0]`` to ``u_sched3.ctx_chan[13]``
   * - ``tx4_tready`` to egress
     - 11
     - -13.4
     - ``tx4_tready`` to ``u_egress4.tx_tdata[32]``
   * - ingress to ingress
     - 32
     - -11.4
     - ``u_ingress5.lk_req`` to ``u_ingress5.hdr_chan[6]``
   * - all other pairs
     - 26
     - -10.0
     - link RAM, bank, lookup, egress, queue manager and ``rx3_tkeep`` paths

The word count path leaves one register in each ingress and reaches the
compares of 18 slots in six schedulers across the die. At ``p4`` its first gate
is an ``INVx1`` with a 267 ps slew, and the count reaches the scheduler's select
of the slot's ingress at 349 ps. The count's own input has 23.4 ps of slack, because it waits on the bank grant,
so the register cannot move much closer to the schedulers. A copy for each
scheduler (``p5``) did not help. Reading the count a cycle late would take the
ingress's wire out of the read decision, at one more cycle for a word read right
behind its write. ``p7`` did this and cleared the pair, while the dequeue
answer from the queue manager to the schedulers (``dr_push`` to ``dq_req`` and
``push_ok``) failed by 95.8 ps. The credit path runs from the queue
manager's credit flags through each slot's 32-way select into the commit.
Letting every slot commit a cycle after its start check, as in ``p6``, shortens
the commit's other input and costs a cycle of first-beat latency (14 of the 15
allowed). The ``tx{k}_tready``
paths feed the load enables of their link's boundary registers, as the
architecture requires.

Second repair pass
------------------

The ``INVx1`` at the head of the word count path is a sizing miss. Setup repair
works on the worst 1% of the failing endpoints, which suits the thousands of
the first placements, but at ``p4`` that is one endpoint of 104, so the other
paths keep their weak cells. The stage now counts the failing endpoints after
the first pass and, below 3,000, repairs all of them in a second pass. Run
``e2`` repeated the repair on the ``e1`` placement of d726768 (nets bounded at
150 um, flow of a2e79a8)::

    final | 0 | 1472 | 25 | 0 | 10 | +0.0% | -59.742 | -4872.2 | -989.6 | 99 | u_sched5.rd_row\[4\]$_SDFFE_PP0P_/D
    99 failing endpoints after the first setup repair
    final | 0 |   88 | 40 | 0 |  2 | +0.0% | -19.571 | -3790.3 |  -56.7 |  3 | u_sched5.rd_row\[4\]$_SDFFE_PP0P_/D

.. list-table:: ``e2``, slow corner, placement parasitics
   :header-rows: 1

   * - Pass
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - first (worst 1%)
     - -59.7
     - -0.99
     - 99
   * - second (all failing)
     - -19.6
     - -0.06
     - 3

Placed timing is now within 5% of the period (-47 ps). The second pass added
40 buffers and resized 88 cells.

Not run: hold, the clock tree, routing and the fast corner. The bank and table
paths rest on the macros' typical-only view and are estimates. No run placed
0cc5344 on the present floorplan, so the part of the gain from ``p2`` to ``p4``
that comes from the bank move is not known.
