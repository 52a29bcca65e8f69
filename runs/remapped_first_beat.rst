Lone packet of a remapped queue
===============================

The queue manager hands a packet over to its scheduler at admission only for a
queue that is not remapped. A lone packet of a remapped queue is therefore
enqueued, loaded into the queue's head registers and offered a cycle later, and
the scheduler of its alternate then asks for it and waits for the answer. By
then the packet has usually left its ingress, so the scheduler treats it as a
stored packet. Its first beat comes 16 to 19 cycles after the edge that
accepted its first beat, against the requirement's 15 for a lone packet.

Test
----

test=remap_latency (``tb/bap_bench_pkg.sv``) takes links 0, 3 and 5 down in
turn, with alternates 1, 5 and 2, and sends lone packets of 20, 40, 64, 72, 136
and 1,500 bytes into the failed link's empty queue, each size in both bank
phases, and judges each first beat against 15 cycles. It is not one of the
sign-off bench's runs. On the RTL of b93c4ff all 36 packets miss
(``tb/seed_sweep.sh remap_latency 1 1 2``, 1 min 49 s)::

   BENCH FAIL packet 1 rx2 ch24 rid 10011 len 20 q0 of the queue remapped from link 0 was presented on tx1 17 cycles after the edge that accepted its first beat (36 errors)
   lone packets of a remapped queue presented at most 18, 19 and 19 cycles after their first beat, from links 0, 3 and 5 on tx1, tx5 and tx2

Seven packets took 16 cycles, 21 took 17, four 18 and five 19. Seed 1 is a
listed miss (``tests/cases/listed_misses.txt``), and the row
``remapped_first_beat`` in signoff/pending stands.

Trial mend, not taken
---------------------

A handover at admission is a change of link for the new packet, and a queue
changes link only while no scheduler holds a packet of it (design
specification, section Link failure). The trial therefore handed a remapped
queue's packet to the scheduler of its alternate only while, besides the
conditions of a normal handover, the queue's own link is down, the queue holds
no packet and took no admission in the cycle before, no scheduler holds or
sends a packet of it (the schedulers' ``busy`` masks and the answer of the
cycle before), none of its packets is given back in that cycle, and the
alternate is valid and up with credit on the queue's alternate channel. It
changes ``rtl/bap_qmgr.sv`` alone, with five new flops for the alternate
channel of the registered lookup result. The change is kept as
``runs/remapped_first_beat_trial.patch``, made by ``git diff`` of that file
between the trial's commit 0591691 and its parent on branch remap-first-beat, and
applies to the RTL of b93c4ff.

.. list-table:: test=remap_latency, seed 1, cycles to the edge that presents the first beat
   :header-rows: 1

   * - Failed link, alternate
     - Bytes
     - RTL of b93c4ff
     - Trial
   * - 0, 1
     - 20, 40, 64, 72, 136, 1,500
     - 17, 17, 18, 17, 16, 16
     - 15, 15, 12, 13, 12, 12
   * - 3, 5
     - 20, 40, 64, 72, 136, 1,500
     - 17, 17, 18, 19, 16, 17
     - 15, 13, 12, 12, 12, 13
   * - 5, 2
     - 20, 40, 64, 72, 136, 1,500
     - 17, 17, 19, 17 to 19, 17, 16 to 17
     - 16, 13 to 15, 13, 12 to 13, 13, 12 to 13

With the trial, the sign-off bench passed 16 of 16, the revision's lone 64-byte
remapped packet in test=failover fell from 20 cycles to 13 (revision) and 14
(base), coverage stayed at 99.69% of lines and 99.44% of branches, ``make
formal`` passed, and the listed misses kept their figures. A stored packet of
up to 35 bytes still took 16 cycles on the pair 5 and 2. As a drained packet
its length waits for the request of its second word, which waits for its first
link entry, and sending the length earlier would risk a gap inside a complete
remapped packet, which the interface specification forbids. So the trial does
not meet the requirement for every size.

The trial's cost was measured on ``bap_qmgr`` alone, synthesized with the
flow's settings (slow corner, LVT, RVT and SLVT) at ``NUM_QUEUES`` = 24 and
timed in OpenSTA at 943 ps without wire parasitics. The whole design was not
synthesized for this comparison.

.. list-table:: bap_qmgr alone, logic delay only
   :header-rows: 1

   * - Measure
     - RTL of b93c4ff
     - Trial
   * - cells, area
     - 67,421, 8,305.8 um2
     - 70,174, 8,479.5 um2
   * - worst path into ``push_able``
     - 347.6 ps of slack, 16 levels
     - 299.8 ps, 14 levels
   * - worst path from the lookup result registers
     - 356.9 ps, 15 levels (into ``admit_queue``)
     - 284.7 ps, 17 levels (into ``push_able``)
   * - ``admit_queue`` or ``push_able`` into ``push_able``
     - 458.5 and 483.7 ps
     - 362.4 and 385.2 ps
   * - rank of ``push_able`` among the unit's endpoints
     - 226
     - 60

Endpoints whose logic did not change moved by a median of -7.9 ps between the
two netlists (5% to 95%: -71.0 to +38.5 ps), since ABC maps the whole unit
again, so part of each difference is mapping. The routed layouts put the
design's worst setup paths in the queue manager's push and credit flags, and
release run ``r8`` reads -5.45 ps after the repair at global route
(release_r8.rst). A loss of 48 to 98 ps of logic slack on ``push_able`` and
2.8% more logic area in the unit, against a utilization that already misses
its target, was judged too large a risk for a mend that leaves the 20-byte
packet at 16 cycles. The trial is not in the RTL. The order argument above is
reasoned and was not model-checked, and the mutant check, gate-level
simulation and layout were not run on it.

Second word behind the link entry
---------------------------------

Counted to the edge that takes it, the first beat of a lone 64-byte packet of a
remapped queue came after 20 cycles in about half the cases on the RTL of
fa16440, against 19 before the change set. A probe printed the scheduler and
egress signals in every cycle of test=remap_latency seed 1 (packet 29, rx0 to
tx2) and is not kept. A is the edge that accepts the first beat.

.. list-table::
   :header-rows: 1

   * - Step
     - 923ee9f
     - fa16440
     - Mended
   * - dequeue answer, ingress still on the packet with 4 words written
     - A + 11
     - A + 11
     - A + 11
   * - first word granted
     - A + 14
     - A + 14
     - A + 14
   * - second word granted
     - A + 17
     - A + 17
     - A + 15
   * - link entry in the slot
     - A + 16
     - A + 16
     - A + 16
   * - length ready (``end_ready``)
     - A + 16
     - A + 17
     - A + 16
   * - first beat presented
     - A + 18
     - A + 19
     - A + 18

By the cycle after the answer the packet has left its ingress, so none of its
words counts as written and the egress waits for the length from the link
entry of its one cell. Since 3e058fc (merge 4b74798) a drained packet's length
goes to the egress only once its second word has been asked for, so that the
word arrives before the third beat needs it (this mended a pause at the third
beat), and the second word of a packet that has left its ingress was asked for
only in the cycle after its link entry arrived. That cycle put packets of 49 to
64 bytes at 20. The change of b93c4ff (``link_wait``) acts on a first cell with
a successor and does not reach these packets.

The answer already brings the ingress state of the packet. When it shows the
packet's second word written, the slot keeps a flag (``ctx_second_known``) and
that word is read without waiting for the link entry. The length then goes with
the entry, and the second word still reaches the egress before the two beats of
the first have left. In test=remap_first_beat seeds 1 to 8 the lone packets
showed 130 gaps of one cycle inside a packet on fa16440, within the gap bounds
and too early for the bench's watch over complete packets, and none with the
mend.

Lone packets sent with the sizes of test=remap_first_beat widened to 36 to 84
bytes (seed 2, 12 packets a size), first beat counted to the edge that takes
it:

.. list-table::
   :header-rows: 1

   * - Bytes
     - 923ee9f
     - fa16440
     - Mended
   * - 36 to 48
     - 19
     - 18
     - 18
   * - 49 to 64
     - 19
     - 20
     - 19
   * - 65 to 80
     - 20
     - 20
     - 20
   * - 81 to 84
     - 17
     - 18
     - 18

Packets of 65 to 80 bytes end on their ingress a cycle or two later, and their
start check, which waits for the packet to leave its ingress, holds them to 20
on all three RTLs. test=remap_first_beat sends packets of 44, 49, 53, 58 and 64
bytes four times over each of the three pairs of links and fails above 19. On
fa16440 it fails every seed of 1 to 8 with 16 to 33 of the 48 packets of four
words at 20 (``tb/seed_sweep.sh remap_first_beat 1 8 2``), at ``NUM_QUEUES`` 24
and, for seeds 1 to 4, 40. With the mend it passes seeds 1 to 8 at both. In
test=remap_latency only the 64-byte packets from link 5 to link 2 change, from
19 to 18 cycles to the presenting edge, and the test still gives 16 to 19. The
drain-priority revision's bench reports its lone 64-byte packets at 19 cycles
in both revisions, against 20, with drain times of 438 and 440 cycles as
before.

``bap_egress_sched`` alone (``LINK`` 2, ``NUM_QUEUES`` 24), mapped by Yosys
with the flow's ABC speed script to the RVT cells at the slow corner and timed
in OpenSTA at 943 ps without wires, grows from 6,052 to 6,057 cells (676.7 to
680.9 um2), three of them flops. Paths from the new flops reach ``rd_req``
with 446 ps of slack, and paths into them keep 268 to 290 ps, against 246 to
267 ps for ``seen_progress``, which loads from the same answer. The unit's
worst endpoints, ``full_count`` and ``eg_full``, moved from 197 to 179 ps
although the change does not reach them, since ABC maps the unit again. The
whole design was not synthesized.

The earlier read moves the timing of test=failover, so seed 14 passes and seed
118 fails the move bound in round 14 after the same two lost link RAM turns to
tx3 and tx4 (pending row failover_move_bound). Seeds 1 to 120 give eight misses
before and after, and no miss of the gap bounds.
