Hornbill-BAP design specification
=================================

.. include:: parameters.txt

Hornbill-BAP is the backhaul adaptation protocol (BAP) router of the relay-node
SoC. It sits between the MT and DU RLC entities and forwards BAP data PDUs among
six AXI4-Stream links through a shared 32 KB cell buffer. Links 0 and 1 are the
parent links, links 2 to 4 the child links and link 5 the local F1-U. Every link
moves one 64-bit beat a cycle in each direction, all twelve ports at once, for
packets of 64 bytes and more. The 512-bit cache link of the two neighbouring
blocks crosses the router from north to south through two pipeline stages on the
core clock. The design is the SystemVerilog module ``hornbill_bap``, closed flat
as one level on ASAP7 at 1.06 GHz.

The BAP header layout (D/C bit, DESTINATION and PATH) and the control PDU types
follow 3GPP TS 38.340. The ports, the PDU formats that the block decodes and
produces, the registers and the table formats are specified in the Hornbill-BAP
interface specification.

Parameters
----------

``NUM_QUEUES`` is a parameter of ``hornbill_bap``. It moves the size of the
design more than any other choice and is accepted from 24 to 40. The plan
assumed 32. The trial synthesis at 32 queues gave 223,255 cells against about
50,000 planned (run record "Trial synthesis at NUM_QUEUES = 32"). Every accepted
value leaves the design far above the estimate, and 24 comes nearest, so
``NUM_QUEUES`` is 24. Every figure in the documents that depends on it is given
as a formula, with its value at the current size in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Note
   * - ``NUM_QUEUES``
     - |num_queues|
     - egress queues, 6-bit queue identifiers
   * - links
     - 6
     - 0 and 1 parent, 2 to 4 child, 5 local F1-U
   * - channels
     - 32 on each link
     - BH RLC channel in ``TUSER[4:0]``
   * - bank word
     - 128 bits
     - 16 bytes, two beats
   * - cells
     - 256
     - 128 bytes each, 32 KB in total
   * - descriptors
     - 128
     - 128 - ``NUM_QUEUES`` packets held (|packet_limit|)
   * - routing ID
     - 20 bits
     - {DESTINATION[9:0], PATH[9:0]}
   * - largest payload stored
     - 16,384 bytes
     - longer packets are cut there and counted

Data flow
---------

The design contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Instances
     - Function
   * - ``bap_ingress``
     - 6
     - AXI4-Stream slave with a skid buffer. Decodes D/C, DESTINATION and PATH,
       strips the 3-byte header of data PDUs and realigns the payload, decodes
       control PDUs (1-byte header) for the queue manager, packs beat pairs into
       128-bit bank words in a gather buffer and requests bank writes.
   * - ``bap_lookup``
     - 1
     - Round robin over the six ingress requests, one lookup a cycle. Hashes the
       routing ID into the 256-set, 2-way route table and reads the map table,
       which gives the queue for each next hop.
   * - ``bap_bufmgr``
     - 1
     - Free-cell list, cell link RAM, eight bank arbiters (``bap_bank_arb``),
       write and read crossbars and the eight banks.
   * - ``bap_qmgr``
     - 1
     - Queue state in flops, descriptor RAM and free list, admission, enqueue and
       dequeue, credits, own feedback, link-failure remap and drain, drain-time
       counters.
   * - ``bap_egress_sched``
     - 6
     - Round robin over the eligible queues of one egress link, remapped queues
       first. Issues cell reads, marks drain reads and frees cells.
   * - ``bap_egress``
     - 6
     - Read buffer, header rebuild (not on link 5), insertion of own feedback
       PDUs, AXI4-Stream master.
   * - ``bap_ft_pipe``
     - 1
     - Two register stages on the 513 feedthrough bits, data stages clock-gated
       by valid.
   * - ``bap_ahb``
     - 1
     - AHB-Lite slave on ``hclk``, request and acknowledge handshake into the
       core domain, interrupt.

SRAMs, clock gates and synchronizers are used only through the wrappers
``bap_sram_bank``, ``bap_sram_table``, ``bap_sram_regfile``, ``bap_clock_gate``,
``bap_sync`` and ``bap_reset_sync``. The configuration registers (queue egress and
channels, link state, credits, own BAP address) are in the core domain.

The macros are listed below. Their area is used in the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 18 28

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``u_bank0`` to ``u_bank7``
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - packet buffer banks
   * - ``u_route``, ``u_map``
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - route table, map table
   * - ``u_link``, ``u_desc``
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - cell link RAM, descriptor RAM

A data PDU is handled as follows. The ingress decodes its header in the cycle
after the first beat is accepted and requests a lookup. The lookup reads both
tables and passes the next hop, the alternate next hop and the queue to the queue
manager, which admits the packet or drops it whole. An admitted packet's
descriptor is written into its queue at once, while the ingress is still writing
its payload into the banks. The scheduler of the queue's egress link starts the
packet when it reaches the head of the queue and reads each word as soon as the
ingress has written it. A cell is freed once its last word and its link entry
have been read.
The egress rebuilds the 3-byte header from the routing ID that the descriptor
holds and sends the packet.

Control PDUs never enter the buffer. The ingress decodes them and passes credit
updates and link events to the queue manager. The queue manager also produces
the block's own flow-control feedback, which the egresses of the parent links
insert between data packets.

Buffer
------

Cell c is row c of all eight banks, so a cell holds eight 16-byte words. Word w
of a packet is written to bank (b0 + w) mod 8, in row c of the packet's cell
number w div 8. The bank offset b0 is the ingress link's running bank pointer,
which advances with every word of every admitted packet, so a stream of 64-byte
packets still sweeps all eight banks. The pointer of link k is k after reset, so
links with equal traffic start on different banks. Payload byte y of a packet
(PDU byte y + 3) is byte y mod 16 of word y div 16.

The cell link RAM holds one 32-bit entry for each cell, two entries a word,
written with the mask. An entry gives the next cell, the last-cell flag and, in
the last cell, the number of bytes in it. The ingress writes the entry of cell n
when it allocates the next cell or ends the packet in cell n. It never writes
the first word of the following cell before that entry has been written, so an
egress that has seen that word written can read the entry.

Bank phases
~~~~~~~~~~~

Each bank does one access a cycle and alternates between a write cycle and a read
cycle. A phase flop toggles every core cycle and is 0 after reset. Bank j is in
its write cycle when the phase equals bit 0 of j, and in its read cycle
otherwise. Each bank arbiter keeps a copy of the phase in a flop of its own,
which resets to its bank's write cycle, so no single phase flop fans out along
the bank row.

Odd and even banks are in opposite phases because consecutive words of a packet
go to consecutive banks. A link can then write word w in one cycle and word w + 1
in the next. If every bank were in the same phase, a link could write only one
word every two cycles. A stream of 72-byte packets needs 5 words every 9 cycles
(0.56 a cycle) on each link, so its backlog would grow without limit.

Bank bandwidth
~~~~~~~~~~~~~~

Eight banks that alternate give 4 writes and 4 reads a cycle. The table gives the
words that six links at one beat a cycle need, written and read, for the packet
sizes that load the banks most and least. A data PDU of B bytes takes ceil(B/8)
beats and ceil((B - 3)/16) words.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 12 22 20

   * - PDU bytes
     - Beats
     - Payload bytes
     - Words
     - Writes a cycle (six links)
     - Bank load
   * - 64
     - 8
     - 61
     - 4
     - 3.00
     - 75%
   * - 72
     - 9
     - 69
     - 5
     - 3.33
     - 83%
   * - 1,500
     - 188
     - 1,497
     - 94
     - 3.00
     - 75%
   * - 9,000
     - 1,125
     - 8,997
     - 563
     - 3.00
     - 75%

At 64 bytes and more, 72-byte packets are the worst case. Reads need the same
number of words as writes, because every egress sends the payload that an ingress
wrote (link 5 sends it without the header, in the same 9 beats for a 72-byte
PDU). The 0.67 spare slots a cycle absorb the arbitration losses that occur when
two links ask for the same bank in the same cycle.

Bank arbitration
~~~~~~~~~~~~~~~~

Each ingress presents at most one word request at a time, from registers. In a
bank's write cycle its arbiter grants one of the writers that name it. A writer
whose gather buffer would overflow in the next cycle (a level of at least
``GATHER_DEPTH`` - 1) goes first, and the others are served in round robin, with a
pointer for each bank that moves past the winner. A loser retries in the bank's
next write cycle. Each ingress compares its next level with ``GATHER_DEPTH`` - 1
a cycle ahead and registers the result beside its request, one bit for each
bank, so the arbiter compares no level in the write cycle. The arbiter still
receives a 4-bit level for each writer, all ones when the writer is urgent and 0
otherwise.

``GATHER_DEPTH`` is 10 words, the request register included, so a writer is
urgent at 9. A writer that loses its bank to the five others waits five write
cycles of that bank (10 core cycles) and meanwhile receives five more words, so
it holds six. Two backlogged writers that follow each other over the same banks
lose in turn under round robin, and a cell boundary adds an allocation and a link
entry write before the next word can go. The last four words cover these cases.
In front of the gather buffer each ingress has a boundary register and one skid
register, and two header slots hold parsed PDUs whose words have not started.

Each egress scheduler presents at most one read request at a time. The request
is marked urgent while it reads a stored packet, one that is no longer in
progress on its ingress, and its egress holds at most 4 words in its read buffer
and on their way to it, the requested word included. In a bank's read cycle the
arbiter grants drain reads (reads for a remapped queue) first, then urgent
reads, then the others, with round robin on the bank's read pointer within
each class. Without the urgent class an egress that has fallen behind loses
the bank's read cycles in turn to egresses whose read buffers are nearly full,
and ``tvalid`` falls inside a packet that is already stored. A read of a packet
still in progress is never urgent, because its egress may pause for the ingress
anyway. Under light load every egress holds few words, and an urgent mark by
level alone would leave a stored packet in round robin with the cut-through
reads of the other egresses. The urgent mark only orders reads among themselves
and never takes a write cycle. The scheduler forms it and registers it with the
request.

The arbiter turns the registered requests into the bank's address, chip enable
and write enable in the same cycle, because the order of words in a queue
depends on the grant. Read data of a grant in cycle t is on the bank output in
cycle t + 1, crosses the read mux (selected by registered grant information) and
is captured at the end of that cycle in its egress's first read-data buffer, a
128-bit register in the buffer manager. It reaches the egress read buffer at the
end of cycle t + 2, so the wire from the channels to the egresses has a cycle of
its own.

Descriptors
~~~~~~~~~~~

The descriptor RAM holds 128 descriptors. A descriptor holds the first cell, b0,
the routing ID, the next hop, the alternate next hop and its valid bit, the
ingress link and the next descriptor of the queue. It holds no length, because
the last cell's link entry gives it.

Each queue holds a pre-allocated descriptor that its tail already points to, so
an enqueue is exactly one descriptor write. Six links of back-to-back 64-byte
packets need 0.75 enqueues a cycle against the single write port. Because
``NUM_QUEUES`` descriptors are always held as pre-allocated tails, at most
128 - ``NUM_QUEUES`` packets (|packet_limit|) can be held at once. A free
descriptor is therefore one of the admission conditions, and it is taken at
admission.

Admission
---------

The queue manager takes one lookup result a cycle, in the cycle after the lookup
read its tables. A data PDU is admitted only if every condition below holds.
Otherwise it is dropped whole, its remaining beats are accepted and discarded,
and the counter given is incremented.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Item
     - Condition
     - Counter on failure
   * - a
     - The route hits (or DESTINATION is the own address), the map entry for the
       next hop is valid and its queue is below ``NUM_QUEUES``.
     - ``DROP_MISS``
   * - b
     - The queue holds fewer cells than its cell limit.
     - ``DROP_ADMIT``
   * - c
     - ``FREE_CELLS`` is above ``RESERVE``.
     - ``DROP_ADMIT``
   * - d
     - A free descriptor exists.
     - ``DROP_ADMIT``
   * - e
     - The ingress holds a pre-allocated first cell.
     - ``DROP_ADMIT``

One admission is made a cycle, so two packets can never share the last
descriptor. The enqueue writes {first cell, b0, routing ID, next hop, alternate,
alternate valid, ingress link, new pre-allocated descriptor} into the queue's
tail descriptor. An enqueue into an empty queue also loads the queue's head
registers, which bypasses the descriptor RAM on the way to the scheduler.

A queue's cell count rises by one at admission (its first cell) and at every
cell allocated to one of its packets, falls by one at every cell freed, and falls
by the cells of a packet that is aborted.

Cell allocation
---------------

Every ingress holds one free cell for its next packet, which becomes that
packet's first cell. The ingress then asks for a replacement.

A packet in progress is claimed once the buffer manager has accepted the start
request of its egress (below). A claimed packet is never aborted, and free
cells are held back for it. Once claimed, it may take one cell from the pool
(its start cell). While an egress reads a claimed packet, which is the oldest
packet that the egress's scheduler holds, each cell that the egress frees is
held back for that packet until the packet's next cell is granted, but never
more than one cell at a time. R is the number of claimed packets plus the number
of cells held back for reading egresses, so it is at most 12. A claimed packet
counts in R whether or not it has taken its start cell, which only errs towards
refusing.

The free-cell list makes one allocation a cycle, in this order:

1. The next cell of a claimed packet that has its start cell or a held-back cell
   left, in round robin among such packets. It needs only a free cell.
2. The next cell of any other claimed packet, in round robin, only while
   ``FREE_CELLS`` is greater than R. Otherwise it waits.
3. Any other request (the next cell of an unclaimed packet, or a replacement
   first cell), in round robin, only while ``FREE_CELLS`` is greater than R.
   Otherwise it is refused, even while a claimed packet waits in step 2.

A start request is accepted only while ``FREE_CELLS`` is greater than R. Claims
and the grants of steps 2 and 3 therefore never take a start cell or a held-back
cell, and these go only to their own packets, so the pool always holds them. An
egress frees a cell once it has read the cell's last word and link entry, and
the ingress writes that entry only when the next cell has been granted or the
packet ends. A claimed packet that its egress reads and that asks for a cell
thus has its start cell left, a held-back cell, or, once a next cell has been
granted to it, an earlier cell that the egress will free without any further
allocation. The cells that an egress frees therefore always let the packet that
it reads finish, once the egress has committed it and as long as the egress
takes beats, whatever other claimed packets wait on that egress or on others. A
claimed packet that its egress does not read yet gets cells only above R, and
otherwise holds ``rx_tready`` low until the packets ahead of it on that egress
have finished.

An admitted packet that has not been claimed and whose next-cell request finds
``FREE_CELLS`` at or below R is aborted. All of its cells are freed at once, its
remaining beats are accepted and discarded, ``DROP_ABORT`` counts it and its
descriptor is marked aborted. When a scheduler takes a packet that is still
being written, it sends a start request to the ingress, on a child link only
once the packet has passed its credit check (section Scheduling and egress). If
the abort happens in the same cycle, the abort wins. The scheduler then reads
the aborted mark, once any abort of that cycle has reached it, and commits the
packet. An aborted packet frees its descriptor, sends nothing and spends no
credit. Reads may begin before the commit, within the first cell, but cells are
freed, credit is spent and beats are sent only after it.

An egress may read word w of a packet once that packet is no longer in progress
on its ingress or once the ingress has written more than w words.

Scheduling and egress
---------------------

The queue manager answers one dequeue request a cycle, in round robin over the
six schedulers, because the descriptor RAM has one read port for the head
refills. A refill read is issued in the dequeue cycle and loads the head cache
in the next, so one queue starts at most one packet every second cycle. While a
remapped queue's head is refilled, or a given-back packet is read back, the queue
is not offered, and the queue manager tells the schedulers to take no normal
queue: every scheduler in the cycle after the read, when the new head's
alternate is not yet known, and the scheduler of that alternate in the next. A packet
admitted into an empty queue while its scheduler holds nothing is handed over at
once, without a request. The scheduler's round-robin pointers move only when a
dequeue request is answered, so a handover leaves them where they are
(Hornbill-BAP interface specification, section Egress). A packet is dequeued
when its scheduler first sends the start request, and its descriptor word is
read again only if the packet is given back at a link failure (section Link
failure). Each scheduler holds up to three packets, one being read and two
prepared (start request, commit and first link entry), and presents one read
request at a time. It asks for the next packet whenever it holds fewer than
three, so a packet is prepared while the two ahead of it are read and sent. A
one-cell packet of 64 bytes takes 8 beats on the link, and its successor's
dequeue answer, start check and first link entry, each shared in round robin
with the other schedulers, take about as long. In series with the reads they
would leave no margin for a lost bank read cycle. A scheduler finds each next
cell of a packet in the link entry of the cell before it, and the last cell's
entry gives the length. Every cell of a packet holds at least one word, so the
first word of a cell is read as soon as the cell is known, without waiting for
that cell's own link entry. The scheduler looks up the ingress state of a packet
from the dequeue answer itself, so a packet that has left its ingress requests
its first link entry in the cycle after the answer. If the answer finds the
ingress still writing the packet with its second word written, that word is
read without waiting for the link entry either.

A packet is started on a link once its first beat has been presented there
(``tx{k}_tvalid`` high). The egress reports this to its scheduler. A packet's
cell is freed when the read of its last word is granted, the cell's link entry
has been read and the packet has started. Until a packet has started, it is
read only within its first cell, because the read of a cell's last word would
free that cell. A one-cell packet read in full before it starts leaves the
scheduler into a parking register, which keeps its last cell and its
descriptor until its first beat is presented. The parking register holds one
packet. While it is taken, the next packet stays in the scheduler and its last
word is not asked for, though a request for that word made before the link
entry showed it to be the last may still be granted.
A packet discarded at the head of a remapped queue is not read, and each of its
cells is freed once its link entry has been read. The descriptor is freed with
the last cell. Every egress has a free port of its own, so several cells can be
freed in one cycle.

A queue's head is offered to a scheduler on a child link only while the credit
of its link and channel is at least 1. This holds for an aborted head too, which
is dropped only once its scheduler has taken it. A head without credit is
therefore never taken. If it is still in progress, its ingress gets cells for it
only above R and otherwise aborts it (section Cell allocation), so the head can
hold its queue but never its ingress, and feedback behind it on that ingress
gets through. A packet ahead of a taken packet on the same link and channel can
still spend the last of the credit first, so the credit is checked again when
the taken packet is the oldest one that its scheduler holds and has not
announced. A packet still being written gets its start request only after it has
passed the check, and a packet that has passed it is announced without another
check. A claimed packet therefore never waits for credit. One that waits stays
unclaimed, so like a head without credit it can hold its queue but never its
ingress, also when it was routed from a child link back to that same link.

Each egress has a read buffer of 8 words and room for 4 announced packets. A
beat leaves only once the bytes after it are known to exist or the packet's
length is known, so ``tlast`` and ``tkeep`` are exact. For a packet that has
left its ingress, the scheduler counts the words of each cell that has a
successor as known, eight at a time from the cell's link entry. The second word
of a cell may be read only once that entry is in, so the words of a packet's
first cell count only from the cycle in which the read of its second word is
granted. The second word then reaches the egress before the two beats of the
first have left, and a complete packet keeps one beat a cycle from its first beat
while its reads win their banks (Hornbill-BAP interface specification, section
Egress).
Own feedback PDUs are sent at one beat a cycle between data packets. While its
link is down, an egress presents no first beat of a data packet.

Flow control
------------

BAP flow-control feedback flows from child to parent. Credits are therefore
kept only for the child links 2 to 4, for each link and channel, in cells. They
are shared by every queue that currently sends on that link and channel.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Effect on credit[k][c]
   * - feedback entry on child link k for channel c
     - set to min(size / 128, 4095) cells, size in bytes rounded down
   * - ``CREDIT`` register write
     - set to the value written (wins over a feedback entry in the same cycle)
   * - credit check of a packet for link k and channel c
     - passes only while the credit is at least 1
   * - each cell that a packet begins to send, the first included
     - decremented, saturating at 0
   * - spend and feedback entry in the same cycle
     - set to max(feedback value - 1, 0)
   * - packet announced on link k for channel c and given back to its queue at
       a failure of link k
     - incremented, saturating at 4095, unless a feedback entry or a
       ``CREDIT`` write for the channel sets it in the same cycle

A scheduler checks the credit of a packet once, before it announces the packet
to the egress (section Scheduling and egress). An announced packet is sent to
its end whatever its credit becomes, unless its link fails before its first
beat. Packets on the parent links and on link 5 are paced by ``tready`` alone.

The queue manager reports its own free buffer upstream on the parent links 0 and
1 only, as one share for each reported ingress channel. The share is
max(``FREE_CELLS`` - ``RESERVE``, 0) shifted right by ceil(log2 N), where N is the
number of reported channels on both links, so the shares never add up to more
than the pool above the reserve. Nothing but data reaches link 5.

Link failure
------------

A link goes down by a write to ``LINK_UP`` or, for a parent link, by a BH RLF
indication PDU received on it. It comes up by a write to ``LINK_UP`` or by a BH RLF
recovery indication received on it. An indication for a link that is already down,
or a recovery for one already up, changes nothing. Every change applies to every
queue in the cycle after it.

When link L goes down, every queue whose egress is L becomes remapped and its
return mark is cleared. If the queue is not empty, its drain mark is set on its
tail packet. ``DRAIN_TIME[L]`` restarts from 0 and counts core cycles until no
queue of L has a drain mark left and L's scheduler holds no unstarted packet.

The lookup still chooses queues by the route's next hop, so the new packets of a
flow join the same queue behind its older ones, and one FIFO keeps the order. A
remapped queue's head packet is offered to the scheduler of the alternate next
hop that its descriptor records, if that link is up and the alternate is valid.
Every scheduler serves remapped queues first, and their reads are drain reads.
A packet sent remapped carries the queue's alternate channel in ``TUSER``.

A packet already started on a link that goes down is finished there, because the
RLC entity keeps accepting beats on a failed link, and it is not sent again. A
packet is started once its first beat has been presented on ``tx``, and
finished once its last beat has left. A packet sent into a failed link would be
lost, so every other packet that the link's scheduler holds goes back to its
queue, also one that has been read or announced to the egress. The scheduler
sees the failure two cycles after the ``LINK_UP`` change, and its egress a cycle
later. From then on the egress presents no new packet, and the scheduler
commits, reads and asks for nothing new except for a started packet and for
discards. Once the started packet, if any, has been read and its last beat has
left, and no read, start report or dequeue answer is on its way, the egress
drops its read buffer and its list of announced packets. The scheduler then
gives its unstarted packets back one at a time, newest first, the parked packet
last. A packet that moves into the parking register in that cycle is given back
as the parked packet. The queue manager takes one give-back a cycle in place of
a dequeue answer. The packet becomes the head of its queue again, with its fields read
back from its descriptor and its next descriptor set to the head that it goes
in front of. It counts in ``QUEUE_STAT`` PACKETS, in the drain mark and in the
return mark. No cell of a given-back packet has been freed, and one that was
announced on a child link gets back its cell of credit. It is then offered to
the alternate, or discarded, by the rules below, like any queued packet.

A queue changes link, at a failure, at a recovery or in the return of case 1
below, only while no scheduler holds a packet of it. Until its started packets
have sent their last beat and its unstarted ones are back in the queue, it
starts nothing on another link. The packets of a queue therefore leave in order
even when the queue changes link.

The remaining cases are resolved in this order for a remapped queue:

1. If the head's alternate is down or not valid and the queue's own link is up,
   the queue returns to normal (remap and return mark cleared).
2. If the head's alternate is down or not valid and the queue's own link is also
   down, the head packet is discarded. It is started on the queue's own link like
   any other packet, so it has first claim on freed cells, and its cells are then
   freed without being read or sent. ``DISCARD`` counts it, unless it turns out
   to be aborted, in which case it counts in ``DROP_ABORT`` alone.

When link L comes up, every remapped queue of L marks its last packet and returns
to normal once that packet has finished sending. An empty queue returns at once. A
scheduler of L starts no new packet while L is down. A discard is taken by it
like any other packet, but nothing of it is read or sent.

Latency
-------

A lone 64-byte packet on an idle block takes the steps below, counted in core
cycles from the edge that accepts its first beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - header decoded, lookup requested
   * - 2
     - lookup granted, table addresses registered
   * - 3
     - tables read, ways compared, next hop chosen
   * - 4
     - queue chosen, admission, descriptor enqueued, head bypass to the scheduler
   * - 5
     - packet scheduled, first word written (beats 0 to 2 accepted)
   * - 6 to 7
     - read request and bank read slot
   * - 8
     - read data in the first read-data buffer
   * - 9
     - read data in the egress read buffer
   * - 10
     - header rebuilt
   * - 11
     - first beat presented on ``tx{k}``

The limit is 15 cycles. A lone 64-byte packet's first beat is presented 12 or
13 cycles after the edge that accepts its first beat. Every word passes through
the gather storage and a packet starts from its header slot (review row CR-2),
and the parity of its bank's write and read phases, which depends on the cycle
of its arrival, adds a cycle in half the cases (review row CR-10). A packet whose
payload ends in its first two words (up to 35 bytes) has usually left its
ingress before it is admitted, so the egress waits for its length from its last
link entry. Its first beat is presented after exactly 15 cycles, and one of 36
to 50 bytes after 13 or 15. The latency test sends lone PDUs of every size from
4 to 136 bytes, spread over all pairs of ingress and egress, and judges each
against the limit. Its figure ``first_beat_cycles`` counts to the edge at which the
beat is taken, one cycle later. The first packet after a core reset
also waits for the table clear of 256 cycles, and is outside this limit.

Clocks and resets
-----------------

The block has two clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - every core register, the twelve macros, the feedthrough stages
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - the AHB-Lite slave and the fabric side of the register crossing

The clocks are asynchronous to each other. The 943 ps period is set by the link
rate. In scan shift both clocks run at 10 ns.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells behind ``bap_clock_gate``, with their test enable tied
to ``scan_en``. One gate serves the internal datapath registers of each ingress
link and one those of each egress link, and each feedthrough data stage has a
gate enabled by the valid bit of its input. Inside the ingress, each gather slot
and the bank request word load through a gate of their own, as do the egress
read buffer, and the first read-data buffer of each egress and the owned-cell
bitmap of each ingress in the buffer manager, so
that these wide registers need no hold multiplexer. The boundary registers at
the pins are on the ungated clock. Every gate is enabled while its domain is in reset,
because every register resets synchronously and would otherwise see no edge.

Before the tree is built, each gate is copied for every group of at most 12
registers within 30 um, and each copy is placed among its registers. The tree
is then built on the two root nets, so that every gate copy is a sink at leaf
level and drives its registers directly. Every gate is an ICGx3, whose stage
takes about 42 ps at the slow corner and keeps the gated registers' clock
slew under the typical-corner limit, where an ICGx1 took 67 ps and reached
116 ps of slew at the typical corner.

SRAM clock pins
~~~~~~~~~~~~~~~

Left to itself, the tree builder puts the SRAMs on a tree of their own, far from
the arrival time of the flops that drive them. Their clock pins are therefore
taken off the net before the tree is built, and each bank is then driven from a
leaf buffer of its own at the level of its channel's register leaves. The skew
between each bank and its channel's flops is measured after the tree is built.
Hold at a macro input is budgeted at 50 ps of macro hold plus 10 ps of
uncertainty plus that measured skew. The 50 ps rests on the macros'
typical-only view and is an estimate.

Register crossing
~~~~~~~~~~~~~~~~~

The AHB slave reaches the core registers through a four-phase request and
acknowledge handshake. Each level passes a two-flop ``bap_sync``, and every
crossing path is bounded by 943 ps. The handshake flops in each domain are reset
by either reset, synchronized into that domain, so a reset of one domain returns
both sides to idle and no access is replayed or invented.

Address, write data and direction are loaded only at the ``hclk`` edge that
raises the request, and the read data only at the core edge that raises the
acknowledge. Neither takes a reset, because the other side can still act on
its synchronized copy of the qualifier for a few cycles after a reset cuts the
handshake. Both therefore stay stable until the next request or acknowledge
rises. After ``hresetn`` is released, the fabric side holds its acknowledge
synchronizer clear for two ``hclk`` edges, so that an acknowledge to a request
that the reset cut is never taken for the next request.

A core reset sets the level ``core_down``, which the fabric side synchronizes and
answers with ``fabric_down``, also high while the fabric domain is in reset. The
core side clears ``core_down`` once the reset has ended and an answer has been
seen that was sampled at least two core cycles after ``core_down`` rose, so that
it cannot come from before this reset. An answer once seen is kept, because
``fabric_down`` falls for a cycle after ``hresetn`` is released while the fabric
side's synchronizer fills. The synchronizer of ``fabric_down`` and the flops that
judge the answer take no core reset, so the answer of a long core reset has
arrived when it ends and ``core_down`` falls in the next cycle, for any order of
the two releases. At the nominal clocks ``core_down`` stays high for at least
three core cycles, longer than one ``hclk`` cycle, so a core reset asserted after
``hresetn`` rises is always sampled by the fabric side.

Resets
~~~~~~

``core_rst_n`` and ``hresetn`` are active low and asserted asynchronously.
``core_rst_n`` is synchronized by ``bap_reset_sync``, two flops on ``core_clk``
followed by a third stage for each unit, kept apart in synthesis so that each
copy stands near its unit. Only the second flop drives the copies, so the first
stage has a single load. The ingresses, the buffer manager and the queue manager
take their reset from local copies one stage further on, so they enter and
leave reset a cycle after the lookup, the schedulers, the egresses and the core
side of the register crossing. The synchronizer therefore holds its output for
at least two cycles, so that a pulse of one cycle still puts every core unit in
reset together for one cycle. The end of a longer reset is not delayed.
``hresetn`` is released on an ``hclk`` edge, as AMBA requires, and resets the
fabric registers directly. ``test_mode`` forces both inactive. Every register
resets synchronously from its domain's reset, because ASAP7 has no scan flop with
an asynchronous reset. The feedthrough stages have no reset.

A reset of one domain alone leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Domain in reset
     - Inside the domain
     - Seen elsewhere
   * - core
     - Every core register returns to its reset value, including queues, free
       lists, credits, counters and configuration. After release the lookup
       clears both tables in 256 cycles before the first lookup.
     - ``rx{k}_tready`` and ``tx{k}_tvalid`` are low. An AHB access ends with an
       ERROR response. The feedthrough keeps running. The fabric domain keeps
       its state.
   * - fabric
     - The AHB slave and the fabric side of the crossing return to idle.
       ``ahb_irq`` is low.
     - The core keeps forwarding and keeps its registers. An access in flight
       may or may not have been performed and is not replayed. The slave takes
       an access in the first cycle after ``hresetn`` is released.

Scan
~~~~

Scan uses SDFH flops, swapped in for every DFFHQN by the project's own script
(scan replacement fails on ASAP7) and stitched by location after global
placement. Chains 0 to 14 hold the core flops and chain 15 the fabric flops, and
the chains of each domain are balanced. No chain crosses domains, and none ends
on the first stage of a synchronizer. Once the clock tree is built, each chain
is reordered by clock leaf, keeping its flops and its first and last flop, so
that a shift path crosses between leaves only where a chain moves on to the
next leaf. In the ``shift`` mode ``scan_en`` and
``test_mode`` are held at 1.

Floorplan
---------

Core size
~~~~~~~~~

The core area is the cell area of the scan netlist plus 13,202 um\ :sup:`2` of
macros, divided by the utilization of 52%. The utilization is at the low end
because the macro channels carry both the crossbar and the feedthrough. The
width is 1.4 times the height.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Trial synthesis (32 queues)
   * - banks, 8 x 16.72 um x 84.0 um
     - 11,235.8 um\ :sup:`2`
     - 11,235.8 um\ :sup:`2`
   * - tables, 2 x 16.72 um x 42.0 um
     - 1,404.5 um\ :sup:`2`
     - 1,404.5 um\ :sup:`2`
   * - link and descriptor RAMs, 2 x 8.36 um x 33.6 um
     - 561.8 um\ :sup:`2`
     - 561.8 um\ :sup:`2`
   * - macros in total
     - 13,202 um\ :sup:`2`
     - 13,202 um\ :sup:`2`
   * - cells
     - about 7,800 um\ :sup:`2` (estimate)
     - 26,669 um\ :sup:`2`
   * - core area, (cells + macros) / 0.52
     - about 40,400 um\ :sup:`2`
     - about 76,700 um\ :sup:`2`
   * - height, square root of (area / 1.4)
     - about 170 um
     - about 234 um
   * - width, 1.4 x height
     - about 238 um
     - about 328 um

The floorplan recomputes the core size from the cell area of each new scan
netlist. The regions, the bank row and the pin
pitches below are given for the first floorplan, on the plan's core of about
238 um by 170 um. On a larger core the channels between the banks take the extra
width (about 40 um each at the trial synthesis size).

The core margin on the east and west sides is 1.4 times the margin on the north
and south sides. A die of width W + 2e and height H + 2n keeps the ratio of
W = 1.4 H only if e = 1.4 n, so the die is also 1.4 to 1. The margins are 20
rows (5.4 um) on the north and south and 7.56 um on the east and west. The core
height is rounded to whole rows and the width to pairs of sites.

Regions
~~~~~~~

The core is cut into three bands. Their y ranges come from the first
floorplan. When the core size changes, the floorplan keeps the split of 40 to 46
between the height below and above the bank row.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Region
     - y (um)
     - Contents
   * - north band
     - 124 to 170
     - Route and map tables side by side in the north-west corner. Ingress
       parsers, gather buffers and the lookup in the west. The write muxes of each
       bank pair directly above its channel. The enqueue side of the queue
       manager. Feedthrough stage 1 along the north edge.
   * - bank row
     - 40 to 124
     - Eight banks in four mirrored pairs, with their pins facing four channels of
       about 18 um. The channels hold the bank arbiters, the write-data and
       address registers of both banks and the first read-data buffers.
   * - south band
     - 0 to 40
     - Link and descriptor RAMs, the AHB slave and the crossing at the west end.
       The dequeue side of the queue manager in the middle. Egress read buffers,
       schedulers and formatters in the east. Feedthrough stage 2 along the south
       edge.

Bank row
~~~~~~~~

The bank row, from west to east, is given below. The banks' pins lie on their
west edge in R0, so each MY bank faces east and each R0 bank faces west into the
channel between them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Item
     - Orientation
     - Width (um)
     - Note
   * - west column
     -
     - 13
     -
   * - B0
     - MY
     - 16.72
     - pins east
   * - channel 0
     -
     - about 18
     - arbiters 0 and 1
   * - B1
     - R0
     - 16.72
     - pins west
   * - gap
     -
     - 2
     - back to back
   * - B2, channel 1, B3
     - MY, R0
     - 16.72, 18, 16.72
     - arbiters 2 and 3
   * - gap
     -
     - 2
     -
   * - B4, channel 2, B5
     - MY, R0
     - 16.72, 18, 16.72
     - arbiters 4 and 5
   * - gap
     -
     - 2
     -
   * - B6, channel 3, B7
     - MY, R0
     - 16.72, 18, 16.72
     - arbiters 6 and 7
   * - east column
     -
     - 13
     -

The row adds up to 237.8 um, and the channels take whatever width the real core
leaves beside the banks and columns. Banks are never flipped in y, so read data
leaves each channel at its south mouth and write data and controls enter at its
north mouth, next to the address and clock pins. Macros lie on the placement
grid with 2 um halos, and no rows are cut under a macro or its halo.

The route and map tables stand side by side in the north-west corner, 10 um
apart, and the link and descriptor RAMs at the west end of the south band, also
10 um apart. All four are placed MY, so their pins face east into the logic that
uses them.

Bus corridors
~~~~~~~~~~~~~

The six 128-bit write buses run east along the north band on M4 and M6. The write
muxes of each bank pair stand above its channel. The two banks of a pair are
never in their write cycle together, in either revision, so they share one 6:1
write mux, and only one selected word and the address and enables of both banks
enter a channel. That is about half of the 340 wires that two separate muxes
would bring in. The eight 128-bit read
buses run east along the south band to the egresses. The four small macros stand
at the west ends of the bands, outside both bus corridors.

The feedthrough crosses the bank row on M5 and M7 above the macros, which block
only M1 to M4, so it uses no channel track. Its stage-1 flops sit in the north
band and its stage-2 flops in the south band. Bit i enters and leaves at the
same x, bit 0 westmost, so the link runs straight.

Pins
~~~~

Ingress pins are placed on the west edge and egress pins on the east edge. The
feedthrough enters on the north edge and leaves on the south edge, bit i at the
same x on both. The AHB-Lite group stands at the west end of the south edge,
next to the AHB slave, and the test group at its east end. The counts below use
the first floorplan's core of about 238 um by 170 um.

.. list-table::
   :header-rows: 1
   :widths: 16 54 12 18

   * - Edge
     - Pins
     - Count
     - Mean pitch (um)
   * - west
     - six ingress links of 80 pins, ``core_clk``, ``core_rst_n``
     - 482
     - 0.35
   * - east
     - six egress links of 80 pins
     - 480
     - 0.35
   * - north
     - feedthrough in
     - 513
     - 0.46
   * - south
     - feedthrough out, AHB-Lite with ``hclk`` and ``hresetn`` (93), test (34)
     - 640
     - 0.37

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows, and M5 and M6 straps form the mesh. M7 straps
carry the block's supply pins. The banks' M4 supply pins join the M5 straps in a
macro grid. Nothing above M7 is used, for signals or supply.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - mesh, vias onto the macros' M4 supply straps
   * - M6
     - 0.288
     - 5.4
     - mesh
   * - M7
     - 0.544
     - 10.8
     - supply pins, a VDD and a VSS strap 0.32 um apart in every pitch

The static IR analysis feeds the grid at the points where the parent's straps
cross the M7 pins, as the Hornbill-BAP integration notes state them, with 3 mW
for each bank and 2 mW for each other macro. The limit is 3% of the supply on
each rail.

Timing budgets
--------------

The budgets below hold at the SS corner (0.63 V, 100 C). The setup uncertainty is
28 ps on ``core_clk`` and 75 ps on ``hclk``, and the hold uncertainty is 10 ps.
The SRAM figures rest on the macros' typical-only view, scaled by the cells'
SS to TT ratio of about 1.47, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget at SS
   * - input port to first flop (ingress, egress ``tready``)
     - 943 - 28 - 377 = 538 ps
   * - feedthrough port to stage 1, stage 2 to port
     - 943 - 28 - 424 = 491 ps
   * - AHB input to flop
     - 2500 - 75 - 1250 = 1175 ps
   * - request flops to SRAM address and enables
     - 943 - 28 - 74 (setup, estimate) = about 840 ps
   * - SRAM read through the bank mux to the first read-data buffer
     - 943 - 28 - 320 (clock to output, estimate) - setup = about 570 ps
   * - first read-data buffer to the egress read buffer
     - 943 - 28 - setup
   * - hold at a macro input
     - 50 + 10 ps plus the measured bank-to-flop skew

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay is not spent in them. Every output comes straight from a flop and
every input goes straight into one, except ``rx{k}_tvalid`` and ``tx{k}_tready``,
which also drive the load enables of their link's boundary registers.

SLVT cells are at most 25% of all cells, for the thermal budget of the tower
enclosure. Signal routing stays within M1 to M7. The router uses M2 to M7 for
signals and M4 to M7 for clocks.

Sign-off level
--------------

The block is closed flat, as a single level, and its timing is signed off on
the whole routed netlist in both modes (``func`` and ``shift``). No partition
boundary lies inside it, so no flat-timing script across a hierarchy is needed.

Revisions
---------

Two revisions are built and shipped. The base revision is the design described
above. The drain-priority revision changes ``bap_bank_arb`` alone. In a write
cycle, a pending drain read takes the bank while at most one writer waits on it
and that writer's gather buffer would not overflow in the next cycle. One flop
for each bank keeps a write cycle from being taken twice in a row. The drain
marks, the write requests and the writers' levels already reach each arbiter's
boundary in the base design, so the change needs no new signal from outside the
arbiter. The revision does not use the urgent mark of reads. A drain read that
takes a write cycle is chosen among the drain reads alone, and a read cycle keeps
the base order of drain, urgent and other reads. Interface specification,
section Drain reads in the two revisions, gives the outcome of every case.

An urgent mark alone does not decide that overflow, because the bank serves one
writer a write cycle. A take makes the n-th waiting writer wait n write cycles
(2n core cycles), in which its gather buffer can gain n + 1 words, one a cycle
at most and two between write cycles only where a PDU ends. A writer below the
urgent mark holds at most 8 words, so only the first waiting writer is sure to
stay within 10. Three writers at 8 words, for example, would all turn urgent
after a take, and the third would need 11 (review row CR-11). A second waiting
writer therefore keeps the write cycle even below the urgent mark.

The limit of one waiting writer cannot be judged at the ports. A take against
two waiting writers shows there only as a gather buffer that fills and
``rx{k}_tready`` low, which the revision also allows for a writer that reaches
a bank after a take, within the same 10 cycles (interface specification,
section Drain reads in the two revisions). An arbiter without the limit
therefore passes the revision's testbench. ``make eco-formal`` proves the
outcome table of that section on the arbiter alone, for one even and one odd
bank and every sequence of requests, and covers a take beside one writer, a
writer granted over a drain read while two wait, and a writer granted after a
take. It does not check the round-robin order within a class of requests.

The revision's RTL, bench and proof changes are kept as patches in ``eco/``, so
that the base sources stay as they are. ``make eco-rtl`` applies all three to a
copy of the sources in ``build/eco/src``, and ``signoff/hornbill_bap_eco.toml``
runs the function checks on that copy. ``make eco-base`` applies the bench patch
alone to a copy of the base, so that the same bench measures the base revision's
drain time (``-D tree=base``).

The change is made as an ECO script on the routed base database. Macros, power
grid and clock tree stay as they are, at most 150 cells are added or moved, and
the new flops join the arbiter's existing clock leaf and scan chain. The
arbiter's channel keeps spare placement room for about 150 cells for this
purpose. Mapped alone to the kit's RVT cells, one arbiter grows from 301 to 316
cells (one flop and 14 gates), so the eight banks add about 120 cells
(``eco/arbiter_size.sh``).

Drain time
~~~~~~~~~~

Take a queue that link L's failure remaps while it holds packets of B beats in
all, counted as they leave (with the rebuilt header on links 0 to 4), those
that L's scheduler holds unstarted included. Its alternate link A has
``tready`` high and credit for the packets, no other remapped queue sends on A,
and A still has R beats to send of the packets that its scheduler has taken
when the queue moves (0 if A is idle). Then

   ``DRAIN_TIME[L]`` <= R + B + G + 16 cycles

in both revisions. G is 0 if L's scheduler holds no unstarted packet when L
fails, and otherwise at most 12 + 2n cycles for the n packets that it gives
back (at most four), while no other scheduler gives packets back. The bound
follows in four steps.

1. The remap takes effect in the cycle after the failure.
2. The queue's packets already started on L finish there at one beat a cycle,
   because the RLC entity keeps accepting beats on a failed link. L's scheduler
   then gives its unstarted packets back, one every two cycles, and the queue
   moves to A once none of its packets is held on L, at most G cycles after
   the later of the failure and the last beat on L.
3. The scheduler of A serves remapped queues first and takes the queue's next
   packet when the queue moves. Its first beat follows the R beats left on A,
   or leaves at most 15 cycles after the move on an idle A. The 15 cycles are
   the time from enqueue to first beat of a lone packet in a remapped queue,
   which is never handed over at admission (19 cycles from its first beat at
   64 bytes, less the 4 cycles of decode, lookup and enqueue).
4. Every later packet is complete and stored, so A sends it at one beat a cycle
   without a pause (interface specification, section Egress). The count stops
   when the scheduler takes the last marked packet, which is no later than its
   first beat.

Bank arbitration does not enter the bound in either revision. A drain read needs
one word every two cycles to keep its link busy. In the base revision it wins
every read cycle of its bank against the other reads and waits at most one cycle
for that read cycle, and against other drain reads it waits its turn in round
robin. Even three alternates draining at once need 1.5 reads a cycle against the
4 read cycles that the eight banks give, and the 8-word read buffer of an egress
(16 beats) covers each wait. The base revision's drain is therefore already paced
by the links. The drain-priority revision removes the wait for the read cycle
when a drain read meets its bank's write cycle, which can bring a beat on A
forward by a cycle and leaves the bound unchanged.

The revision's bench measures this in test=failover, where links 0, 3 and 4 fail
together with 16 stored 256-byte packets (512 beats) queued for each while all
six ingresses write into the same queues at full rate. Link 0 holds its first
packet presented with ``tready`` low, so the packets that its scheduler has
taken behind it are given back. The test gives the figures below
(``make eco-bench`` and ``make eco-base-bench``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measure
     - Bound
     - Base revision
     - Drain-priority revision
   * - ``DRAIN_TIME[0]``, 512 beats, R = 0
     - 528 + G
     - 440
     - 438
   * - first beat on link 1 after the later of the failure and the last beat on
       link 0
     - G + 15
     - 22
     - 22

The cost falls on the writes. A drain read takes at most every other write
cycle of a bank, none while a writer is urgent and none while two writers wait,
so the writer that waits when it takes the bank holds at most 10 words by the
bank's next write cycle. Writers that reach the bank later find its
writes a write cycle behind, and no rule on one bank sees them coming. Each
draining alternate reads at most 0.5 words a cycle, so three of them can take
up to 1.5 of the 4 write cycles a cycle, and under full load (3 writes a cycle
at 64 bytes, 3.33 at 72 bytes) the delays add up until writers turn urgent and
keep their cycles. ``rx{k}_tready`` can then fall during a drain, for at most 10
cycles at a time (interface specification, section Drain reads in the two
revisions). The revision's bench judges every drain against that bound. With
three queues draining and six ingresses at one beat a cycle it measured at most
2 cycles at a time, at 72 bytes, none at 64 and 1,500 bytes, and none in the
base revision.

RTL freeze
----------

The RTL is frozen at commit 85d69e5, the first full pass's netlist: the files
that ``design.json`` lists do not change after it without a reason from a
report, a review finding or a failing test, written in the commit that makes
the change. Four such changes were made first: urgent reads in the bank
arbiters for the egress ``tvalid`` gap under read contention (failing gaps
seeds, review row CR-6), the register handshake's answer after a staggered reset
release (a bench sweep, CR-8), a third reset stage for every unit's copy (the
crossings check, CR-9) and three steps in the egress scheduler for the same
``tvalid`` gap under light load (failing gaps seeds, CR-6). The scheduler marks
a read urgent only for a packet that is no longer in progress, reads the first
word of a cell before that cell's link entry, and keeps its full-word report
valid until the packet's length has reached the egress. These changes alter the
netlist of the first full pass, which must be rebuilt. The drain-priority
revision is an ECO on the routed base database, as described under Revisions,
and is not an RTL change to the base.

The timing of release run r2 at global route (RTL of 923ee9f, 943 ps at the slow
corner, runs/release_r2.rst) calls for the changes below, because no placement
closes the paths that they cut. Of the 6,419 failing endpoints at that stage,
1,730 start and end in the queue manager, 2,481 run from the banks' read data
into the egress read buffers and 606 from ingress 5 into the banks. The
sign-off of r2 has its worst path in the queue manager (-431.67 ps), and 2,859
of its 6,494 misses run from the buffer manager into the egresses.

The queue manager's 1,152 credit flops and their 192 flags were reset by one
flop and written through a decode of the registered bus address. At global
route the reset reached 914 failing endpoints through a chain of six buffers
(worst -680.6 ps), and the bus address and data reached 441 (worst
-533.8 ps). The credit reset now has a copy for each link's feedback entry and
one for each eight channels of a link. Each ``CREDIT`` write strobe, and a copy
of the written value for each link, are registered from the request beside the
bus capture, so a write still takes effect in the cycle after the access
arrives and nothing changes at the AHB port.

Read data crossed the bank mux and about 450 ps of wire from the channels to
the egresses, then the egress's word select, all in the access cycle. At global
route 2,481 endpoints in the egress read buffers failed (worst -286.0 ps, from
bank 0's output into egress 1). Read data still crosses the bank mux in the
access cycle, and is now captured there in a first read-data buffer for each
egress, which the egress read buffer takes a cycle later. A lone packet's first
beat leaves one cycle later, 14 cycles after its first beat is accepted, within
the limit of 15.

The write data of each bank pair was selected by a grant that waited on a
comparison of every writer's gather level in the write cycle. At global route
604 endpoints on the banks' write-data pins failed from ingress 5's level
register (worst -399.1 ps into bank 1, through about ten levels of logic and
fanout buffers). Each ingress now registers its urgent request for each bank a
cycle ahead, from its next level, and the buffer manager gives it to each bank
arbiter as the writer's level, so ``bap_bank_arb`` and its ports stay as they
are and the grants are the same in every cycle.

Each queue looked up the credit flag of its own egress and of its alternate
next hop, 48 lookups on the 96 credit flags at 24 queues. At global route the
flags started 136 failing paths (worst -317.1 ps into ``qe_valid``), because
each flag fed 48 channel selects through a buffer tree with 360 ps of slew. Each
queue now makes one lookup, aimed by its remap flag, as the size study found
possible without a change of function (runs/size_study.rst). A remapped queue
that cannot use its alternate either holds its head, which reads no credit, or
discards it, which needs none.

Function faults seen at the ports against the requirements, 3GPP TS 38.340 and
the interface specification were then mended in one change set, each with a
bench test that fails without it: the BH RLF types, the reset synchronizer's
hold for a one-cycle pulse, the cells held back for a packet that its egress
reads, the credit check ahead of a claim, the two packets that each scheduler
prepares, the give-back of unstarted packets at a link failure, the end of a
short packet sent with its begin, the start of a waiting feedback PDU, and the
register crossing's registers at either reset. Release run r5 then read
-194.8 ps after placement on the schedulers' read requests from the ingresses'
live word counts (runs/release_r5.rst), so a scheduler's read row, bank, drain
and urgency now load their candidates whether or not a read follows. Their
values while a request is held, and so every read, are unchanged.

Protocol model
--------------

The buffer, credit, order and link-failure rules are model-checked in Murphi at
the smallest size at which requests collide. ``make model`` runs both models with
rumur, each within a limit of 300 s. Both follow the allocation and link-failure
rules of this specification, with the cells held back for a reading egress and
the give-back of unstarted packets at a link failure.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Model
     - Size
     - States
     - Time
   * - ``model/murphi/bap_messages.m``
     - 4 links (parents 0 and 1, children 2 and 3), 4 cells, 3 descriptors,
       packets of 1 to 3 cells, 2 to 4 packets a scenario, credit grants of
       1 cell, ``RESERVE`` 0, two packets in each scheduler besides the
       parking register (the RTL holds three)
     - 3,226,009
     - 166 s
   * - ``model/murphi/bap_qmgr_pipe.m``
     - 3 queues, 7 descriptors (limit of 4 packets)
     - 142,750
     - 58 s

The message model steps through atomic events (admission or drop, a cell
written, a next-cell grant, an abort, a claim and its acceptance, a first beat,
a cell read, a link entry read and freed, feedback, a link change, a give-back,
a return, a discard). A message that a state does not expect is an error. The
model checks that every cell and descriptor has exactly one holder, that a
held-back cell belongs to a claimed packet that its egress reads, that the free
and reserve counts match the cells and packets, that a packet whose first beat
was presented is never given back, that an unstarted packet has freed none of
its cells, that nothing is held once every packet is finished, that no packet
starts or leaves ahead of an older one of its flow or queue, and that no state
is stuck. It runs four scenarios. In the first, the parents are each other's
alternate and each can fail and recover once. The second is the case of DR-4.
In the third, child 2 sends a packet to parent 0 ahead of its own feedback
while parent 0 fills the buffer for child 2. In the fourth, both children send
a three-cell packet to parent 0, so that two claimed packets wait on one
egress. With the allocation from before the change set, the fourth scenario
deadlocks.

The message model leaves out beats, words and banks (a cell is written or read in
one step), bank arbitration and the drain-priority revision, more than one
channel on a child link, the queue cell limit, route misses, malformed and
oversize PDUs, own feedback, drain marks, ``DRAIN_TIME``, interrupts, failures of
child links, a second failure of one link in a run, the cycle between a link
change and its remap, and starvation under round robin.

The pipeline model steps one core cycle at a time, with one admission, any set of
dequeues and any descriptor releases in a cycle. It holds the queue flops, the
descriptor RAM with one read and one write port, the pre-allocated tails, the
free bitmap and ``FREE_DESC``, and a failed link's scheduler giving back its
newest packet of a queue in place of a dequeue answer. It checks order, that
every descriptor has exactly one place, that a valid head cache equals its RAM
word, that a descriptor that can be given back keeps its word, and that a queue
with packets always has a head or a refill on its way. It leaves out aborts and
discards, cell counts, credits, the choice of the schedulers, register reads and
reset.

The models found the faults below, and the rules of this specification contain
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Finding
     - Failing case
     - Rule
   * - M-1
     - An egress frees a cell as soon as its data is read, and the ingress then
       writes that cell's link entry into a cell that another packet may already
       hold.
     - A cell is freed only once its last word and its link entry have both been
       read.
   * - M-4
     - Two schedulers dequeue in one cycle, and both queues need a refill read of
       the single read port of the descriptor RAM.
     - One dequeue is answered a cycle.

