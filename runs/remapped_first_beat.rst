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
