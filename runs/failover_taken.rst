Packets held by a failed link's scheduler
=========================================

A scheduler takes the next packet of its link from the queue manager while the
packet ahead is still being read or sent, announces it to its egress once its
start check passes, and reads its words into the egress read buffer of 8 words
behind the packet in progress. When a link fails, the queue manager marks the
link's queues remapped in the next cycle. On the RTL of main that moved only
the packets still queued. What the scheduler of the failed link already held
stayed with it, nothing in the scheduler or the egress looked at the link state,
and the busy mask kept the queue off its alternate until those packets had left
on the failed link. The design specification (section Link failure) counted a
packet as started once a scheduler had dequeued it, which allowed this, while
the same section finishes a started packet on the failed link because the RLC
entity keeps accepting its beats, a reason that does not hold for a packet that
has sent none. The fix below, on branch ``failover-taken`` and not merged into
main since it restarts the layout flow, changes the section to count a packet
as started once its first beat has left or a read has freed one of its cells,
and sends the others to the alternate. Main's RTL and specification are
unchanged, and test=failover_taken is a listed miss there at seed 1.

Test
----

test=failover_taken (commit 1e5dbd2) sends a 1,500-byte packet and three
packets of 64 to 200 bytes into queue 0 (link 0, alternate link 1), lets tx0
take beats until a given number of bytes of the long packet is left, holds
``tx0_tready`` low, writes ``LINK_UP`` to fail link 0 and gives tx0 its
``tready`` back 80 cycles after the write. The long packet must finish on tx0,
and the three behind it must leave on tx1 after its last beat. Six rounds leave
24, 48, 96, 160, 224 and 320 bytes. The test is a listed miss and is not among
the sign-off's runs.

Seed 1, first round, on the RTL of main, from a probe inside the design that is
not kept::

   1063: sched0 takes desc 24 queue 0
   1067: sched0 commits slot 1 desc 24
   1079: sched0 takes desc 25 queue 0
   1083: sched0 commits slot 1 desc 25
   1161: link 0 went down; sched0 slots valid 011 begun 011 desc 24 25, slot 0 next word 7; egress0 packets 3 words 8
   1255: tx0 last beat
   ERROR 1183.9 ns cycle 1256: packet 2 rx2 ch1 rid 10011 len 121 q0 first shown on tx0 at cycle 1255 (accepted at 808); allowed: tx0 while up, tx1 while tx0 is down; tx0 was down throughout cycles 1215 to 1255

Packet 2 (descriptor 24) had 7 of its 8 words in the read buffer and packet 3
(descriptor 25) none. Both were announced to the egress before the failure and
went out on tx0 once ``tready`` returned.

Fix
---

While its link is down, a scheduler now gives back the newest packet it holds
if no beat of it has been sent and no cell of it freed, one packet at a time
and one scheduler a cycle in turn (commit 5bedf9b on branch ``failover-taken``, not merged).
For the first three cycles after the failure, and as long as a packet may still
be given back, the egress starts no packet, the scheduler announces none, asks
for none and reads no packet's first word, and the queue manager answers no
dequeue request of that link. The count of unstarted packets in the egress is
taken once the last start before the failure has reached it. The egress drops a
given-back packet's words from the read buffer and its entry from its packet
list. The queue manager puts the packet back at the head of its queue with the
fields that the scheduler kept, links it ahead of the head it left behind, and
counts it in ``QUEUE_STAT`` PACKETS and in the drain mark. The same round after
the fix::

   1161: link 0 went down; sched0 slots valid 011 begun 011 desc 24 25 0, slot 0 next word 7; egress0 packets 3 words 8 beat 187
   1168: sched0 gives back slot 1 desc 25 begun 1
   1174: sched0 gives back slot 0 desc 24 begun 1 words 7

Two faults of the first version were found by test=failover. A first word read
requested in the cycle of a give-back left a stray word in the buffer (seed 4),
and the hold lapsed for a cycle while the packet in progress switched cells, so
tx0 started a packet that was then given back as well (seed 74). First words
are no longer read while packets may be given back, and the hold no longer
depends on the read steps.

What remains
------------

A packet that the egress has read in full before the failure has had its cells
freed, as the design specification requires of every read, so it cannot be
sent again and still leaves on the failed link. Seed 2 shows it in its first
round: packet 2 (106 bytes, seven words) fit in the read buffer behind the last
word of the long packet. In all 240 rounds of seeds 1 to 40, each packet still
sent on tx0 was the one packet that the egress held in full at the failure. A
cure needs a decision: either a read of a packet that has not started does not
free its cells until it starts, or such a packet counts as started.

A given-back packet that was announced on a child link keeps the credit that
its announcement spent, one cell for each packet, until the next feedback PDU
sets the credit again. No committed test fails a child link with packets held.

Results
-------

The runs used ``tb/seed_sweep.sh TEST FIRST LAST 2``, ``make bench JOBS=2`` and
``make eco-bench JOBS=2``. The drain-priority sweep ran the same bench built
from the patched copy that ``make eco-rtl`` writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (1e5dbd2)
     - After (5bedf9b)
   * - the twelve runs of ``design.json`` (``make bench``)
     - bench 16 of 16 (4cbc082)
     - bench 16 of 16
   * - failover_taken, seed 1
     - fails, 9 packets on tx0 in 5 rounds
     - passes
   * - failover_taken, seeds 1 to 40
     - 0 of 40, 353 packets on tx0
     - 15 of 40, 31 packets on tx0
   * - failover_taken, seeds 1 to 40, drain-priority patch applied
     - 0 of 40, 348 packets on tx0
     - 16 of 40, 29 packets on tx0
   * - failover_taken moved to child link 2 with alternate 5, in a copy of the
       bench that is not kept, seeds 1 to 20
     - not run
     - 10 of 20, 11 packets on tx2, no other error
   * - the twelve runs of the drain-priority revision (``make eco-bench``)
     - not run on this branch
     - bench 16 of 16
   * - failover, seeds 1 to 150
     - seed 114 alone: fails (first beat on tx5 16 cycles after the move, bound 15)
     - 149 of 150, seed 114 fails the same way
   * - control and resets 1 to 20, gaps 1 to 30, incast 1 to 20, credit and
       local 1 to 10, tables, latency, size72 and workload 1 to 5
     - not run
     - all pass, no miss of the gap bounds
   * - ``tb/listed_misses.sh 2``
     - gaps 110, remap_start 1 and failover_taken 1 still fail
     - gaps 110, remap_start 1, failover_taken 2 and failover 114 still fail
   * - ``make eco-rtl``
     - both patches apply with ``--fuzz=0``
     - both patches apply with ``--fuzz=0``

Bench link history
------------------

The bench used to record a ``LINK_UP`` change only when the write returned, so
a packet that the design moved to its alternate during the write's data phase
was reported as misrouted. Commit 4cbc082 opens the change at the write's
address phase. test=remap_start at a core period of 0.7 ns showed the report
before and no longer does, and the same run with the route's alternate set
wrong in the bench's model alone still fails::

   ERROR 2252.2 ns cycle 3218: packet 1 rx1 ch2 rid 228c7 len 64 q8 first shown on tx5 at cycle 3217 (accepted at 2878); allowed: tx2 while up, tx5 while tx2 is down
   ERROR 2252.2 ns cycle 3218: packet 1 rx1 ch2 rid 228c7 len 64 q8 first shown on tx5 at cycle 3217 (accepted at 2878); allowed: tx2 while up, tx4 while tx2 is down

The first line is the report before the fix, the second the run with the wrong
alternate after it, which is not kept.

Not run
-------

Synthesis, layout and timing were not run. The give-back adds logic to each
scheduler's read request and to the queue manager's dequeue answer, both on
paths that the RTL changes after release run r2 shortened. The mutants,
coverage and the four-state reset simulation were not run, and the Murphi model
of the protocol does not yet include the give-back. Failover with seed 114 was
run on main's RTL and bench as well and fails there in the same cycle, in the
phase that times the first remapped packet after a move, so it is older than
this change. It is now a listed miss.
