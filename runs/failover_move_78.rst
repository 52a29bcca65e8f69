First remapped packet after a move (failover seed 78)
=====================================================

When link 0 fails, the queue manager marks queue 0 remapped in the next cycle,
but keeps it off its alternate, link 5, while scheduler 0 still lists a packet
of it in its ``busy`` mask. Once the last beat of the started packet has been
taken on tx0, the bit clears, scheduler 5 asks for the queue and takes its head.
A stored packet of more than one cell has no known length when it is taken, so
egress 5 starts it on the floor of eight full words that the link entry of its
first cell gives (``eg_full``). Its first beat therefore waits for that entry,
which is read through the single read port of the link RAM, shared in round
robin by the six egresses.

The drain_move phase of test=failover fails link 0 while a cut-through packet of
queue 0 is on tx0 and then sends a stored 259-byte packet (three cells) into the
queue. tx1, tx3 and tx4 meanwhile send cut-through packets that start with the
one on tx0 and are 8 bytes longer than it for each round, so that their ends
sweep past the move. The testbench counts from the edge that takes the last beat
on tx0 to the edge that takes the first beat of the stored packet on tx5 and
fails above 15 cycles. The limit is the design specification's, section Drain
time, to which the interface specification defers in section Gaps in ``tvalid``
("The first packet of a queue after the queue has changed link is bounded by the
move instead"). Step 2 there has the queue move "at most G cycles after the
later of the failure and the last beat on L", and step 3 has its first beat
leave "at most 15 cycles after the move on an idle A". Scheduler 0 holds only
the started packet when link 0 fails, so G is 0, and tx5 is idle with ``tready``
high, so R is 0. The testbench applies the rule as written.

Seed 78 at 47ba431 (``tb/seed_sweep.sh failover 78 78 1``)::

   48477.3 ns cycle 51407: round 13: first beat on tx5 14 cycles after the move
   48745.1 ns cycle 51691: round 14: first beat on tx5 16 cycles after the move
   ERROR 48745.1 ns cycle 51691: packet 1546 rx2 ch0 rid 10011 len 259 q0 sent its first beat on tx5 16 cycles after the last beat of packet 1542 rx1 ch0 rid 10011 len 1050 q0 on tx0, which moved its queue (bound 15)

Cause
-----

A probe module built beside the bench printed the signals below in every cycle
and is not kept. T is the edge that takes the last beat on tx0 (cycle 51329 in
round 13, 51611 in round 14). The other fourteen rounds of seed 78 follow round
13 step for step.

.. list-table::
   :header-rows: 1
   :widths: 34 42 12 12

   * - Step
     - Signal
     - Round 13
     - Round 14
   * - last beat of packet 1542 taken on tx0
     - ``tx0_tlast``
     - T
     - T
   * - its packet slot given back
     - ``eg_packet_free`` (bap_egress.sv:210)
     - T + 1
     - T + 1
   * - scheduler 0 drops the queue from its list
     - ``sent_count`` (bap_egress_sched.sv:1262)
     - T + 2
     - T + 2
   * - busy bit clear, queue 0 ready for link 5
     - ``busy`` (bap_egress_sched.sv:1397), ``busy_elsewhere`` and ``ready``
       (bap_qmgr.sv:575, 582)
     - T + 3
     - T + 3
   * - queue offered, scheduler 5 chooses it
     - ``qe_valid`` (bap_qmgr.sv:1300)
     - T + 4
     - T + 4
   * - dequeue request, picked at once
     - ``dq_req`` (bap_egress_sched.sv:1390), ``dq_pick`` (bap_qmgr.sv:783)
     - T + 5
     - T + 5
   * - answer registered
     - ``grant_pick`` (bap_qmgr.sv:905)
     - T + 6
     - T + 6
   * - answer, packet taken into slot 0
     - ``dr_valid`` (bap_qmgr.sv:909), ``take`` (bap_egress_sched.sv:562)
     - T + 7
     - T + 7
   * - first link entry fetch chosen, a cycle after the slot's ingress state
       counts
     - ``seen_progress``, ``fetch_start`` (bap_egress_sched.sv:1000, 579)
     - T + 9
     - T + 9
   * - link RAM read requested
     - ``lr_req``
     - T + 10
     - T + 10
   * - link RAM read granted
     - ``lr_pick`` (bap_bufmgr.sv:334)
     - T + 10
     - T + 12
   * - entry returned
     - ``lr_valid`` (bap_bufmgr.sv:398), ``entry_write``
       (bap_egress_sched.sv:831)
     - T + 11
     - T + 13
   * - entry in slot 0, floor of 8 words formed
     - ``ctx_ent_valid``, ``full_next`` (bap_egress_sched.sv:1136, 1149)
     - T + 12
     - T + 14
   * - floor at egress 5, first beat loaded
     - ``eg_full`` (bap_egress_sched.sv:1226), ``head_floor`` and
       ``data_decided`` (bap_egress.sv:253, 277), ``tx_tvalid``
       (bap_egress.sv:474)
     - T + 13
     - T + 15
   * - first beat of packet 1546 taken on tx5
     - ``tx5_tvalid``
     - T + 14
     - T + 16

The start (``eg_begin``) and the first word in the read buffer arrive by T + 12
in both rounds and are off the path. The first word is a drain read and is
granted at T + 9 or T + 10 as its bank's read cycle falls. In round 14 the link
RAM read of scheduler 5 lost two turns of the round robin. Schedulers 3 and 4
were reading the link entries of the last cells of their 1,162-byte cut-through
packets, which give those packets' lengths::

   cycle   lr_req   lr_gnt   (links 5 to 0)
   51621   101000   001000   tx3, cell 7
   51622   110000   010000   tx4, cell 8
   51623   100000   100000   tx5, cell 21, first cell of packet 1546

The miss moves between seeds because it needs those reads in cycles T + 10 and
T + 11, and where the cut-through packets end against the move depends on the
seed's earlier traffic. Seeds 87 and 114 run on the same RTL with the same
probe:

.. list-table::
   :header-rows: 1

   * - Seed
     - Round 14
     - Other rounds
     - Link RAM turns lost in round 14
   * - 78
     - 16
     - 14
     - 2 (tx3, tx4)
   * - 114
     - 15
     - 14
     - 1 (tx4)
   * - 87
     - 14
     - 14
     - 0

No other dequeue request met scheduler 5's in any round of the three seeds.

Classification
--------------

This is a documentation gap. Every step above follows the arbitration rules
that the interface specification gives in section Concurrent requests, where
link entry reads and dequeue requests are each served one a cycle in round
robin, and no step stalls for a reason of its own. The bound of G + 15 leaves
out two things. The busy bit clears three registered steps after the last beat,
which step 2 counts as 0 cycles when G is 0. The 15 cycles of step 3 come from a
lone packet on an idle block, so they hold no wait in the shared link RAM read
or dequeue answer. Without such waits the design takes 14 cycles from the last
beat, and counted from the queue manager's own move (``ready`` at T + 3) round
14 takes 13. Each other scheduler that reads a link entry or asks for a packet
in the same cycle can add a turn, which in this phase allows up to three in each
round robin (tx1, tx3 and tx4). That limit is argued from the rules and was not
seen. The testbench's judgement matches the rule, so the bench is not at fault.
Meeting the bound as written would need an RTL change, such as precedence for
remapped queues in the link RAM read and the dequeue answer, and none was tried
on the frozen RTL.

A second miss shows in the same rounds. In every round of the phase, the moved
packet drops ``tx5_tvalid`` for 1 or 2 cycles with ``tready`` high after its
second beat (packet 1546 in cycles 51629 and 51630). The egress starts on
the floor with word 0 alone in its buffer, and word 1 of a cell is read only
once the cell's link entry is in (``word_readable``, bap_egress_sched.sv:255),
so its read is requested with the floor and its data arrives after the two
beats of word 0 have left. The interface specification (section Egress) keeps
``tvalid`` high with ``tready`` high once a complete packet of a remapped queue
has started on its alternate link. The drain_move phase does not watch for this,
so the testbench does not judge it, and it is not listed.

Not checked
-----------

Only seeds 78, 87 and 114 of test=failover were probed. The longest wait in the
two round robins was not provoked, and the limit of up to three turns each is
not proved. The bound on ``DRAIN_TIME[L]`` in the same section rests on the
same 15 cycles and was not recounted against these waits. Step 3 also derives its 15 cycles from a lone
remapped packet's 19 cycles from its first beat, which the pending row
remapped_first_beat gives as 20 on the present RTL. The drain-priority revision
was not run, although it changes only the bank arbiters and neither round robin
above. No netlist was simulated.
