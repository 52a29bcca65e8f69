Hornbill-BAP interface specification
====================================

.. include:: parameters.txt

Hornbill-BAP forwards BAP data PDUs among six AXI4-Stream links, decodes and
produces BAP control PDUs, passes the 512-bit cache link of its neighbours from
north to south, and is configured over AHB-Lite. Every rule that can be seen at
the ports, at the registers and in the tables is stated here. The internal
design, the floorplan and the clocking are specified in the Hornbill-BAP design
specification.

Ports
-----

Link index k runs from 0 to 5. Links 0 and 1 are the parent links, 2 to 4 the
child links and 5 the local F1-U. The budget is the external input or output
delay in the ``func`` mode. In the ``shift`` mode every port has 50% of the 10 ns
period.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 14 12 20

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Budget
     - Function
   * - ``rx{k}_tdata``
     - in
     - 64
     - core_clk
     - west
     - 377 ps
     - ingress data
   * - ``rx{k}_tkeep``
     - in
     - 8
     - core_clk
     - west
     - 377 ps
     - byte enables
   * - ``rx{k}_tlast``
     - in
     - 1
     - core_clk
     - west
     - 377 ps
     - last beat of a PDU
   * - ``rx{k}_tuser``
     - in
     - 5
     - core_clk
     - west
     - 377 ps
     - BH RLC channel (0 to 31)
   * - ``rx{k}_tvalid``
     - in
     - 1
     - core_clk
     - west
     - 377 ps
     - beat valid
   * - ``rx{k}_tready``
     - out
     - 1
     - core_clk
     - west
     - 377 ps
     - beat accepted
   * - ``tx{k}_tdata``
     - out
     - 64
     - core_clk
     - east
     - 377 ps
     - egress data
   * - ``tx{k}_tkeep``
     - out
     - 8
     - core_clk
     - east
     - 377 ps
     - byte enables
   * - ``tx{k}_tlast``
     - out
     - 1
     - core_clk
     - east
     - 377 ps
     - last beat of a PDU
   * - ``tx{k}_tuser``
     - out
     - 5
     - core_clk
     - east
     - 377 ps
     - BH RLC channel
   * - ``tx{k}_tvalid``
     - out
     - 1
     - core_clk
     - east
     - 377 ps
     - beat valid
   * - ``tx{k}_tready``
     - in
     - 1
     - core_clk
     - east
     - 377 ps
     - beat accepted
   * - ``ft_in_data``
     - in
     - 512
     - core_clk
     - north
     - 424 ps
     - cache link data
   * - ``ft_in_valid``
     - in
     - 1
     - core_clk
     - north
     - 424 ps
     - cache link valid
   * - ``ft_out_data``
     - out
     - 512
     - core_clk
     - south
     - 424 ps
     - cache link data
   * - ``ft_out_valid``
     - out
     - 1
     - core_clk
     - south
     - 424 ps
     - cache link valid
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - south
     - 1.25 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - south
     - 1.25 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - south
     - 1.25 ns
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - south
     - 1.25 ns
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - south
     - 1.25 ns
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - south
     - 1.25 ns
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - south
     - 1.25 ns
     - bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - south
     - 1.25 ns
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - south
     - 1.25 ns
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - south
     - 1.25 ns
     - OKAY (0) or ERROR (1)
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - south
     - 1.25 ns
     - interrupt, active high
   * - ``core_clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - 943 ps
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - 943 ps
     - fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 50%
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - both
     - south
     - 50%
     - test mode, holds resets inactive
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - 50%
     - scan chain inputs, [14:0] core, [15] fabric
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - 50%
     - scan chain outputs, [14:0] core, [15] fabric

The reset pins are bounded by 943 ps from the pin to their first flops. Every
output comes straight from a flop, and every input goes straight into one, except
that ``rx{k}_tvalid`` and ``tx{k}_tready`` also drive the load enables of their
link's boundary registers. In RTL simulation ``scan_out`` is 0, because the scan
chains are stitched in the layout.

AXI4-Stream links
-----------------

A beat is transferred at a rising edge of ``core_clk`` at which ``tvalid`` and
``tready`` are both high. Byte i of a beat is ``tdata[8i+7:8i]``, and byte 0 of a
PDU is byte 0 of its first beat. ``tkeep`` must be all ones on every beat but the
last, and on the last beat its ones must be contiguous from byte 0. A last beat
with no ``tkeep`` bit set ends the PDU with the bytes of the beats before it, and
a PDU of that beat alone is malformed (section Data PDU). ``tuser``
carries the BH RLC channel on that link and is taken from the first beat of a PDU.
Every port moves one beat a cycle, all twelve at once, for back-to-back packets of
64 bytes and more, 72-byte packets included.

Ingress
~~~~~~~

``core_rst_n`` reaches the egresses through the reset synchronizer (two flops,
whose output is held for at least two cycles, then a third stage for each unit),
and the ingresses through a local reset stage after that. ``rx{k}_tready`` and
``tx{k}_tvalid`` therefore fall within six ``core_clk`` edges after
``core_rst_n`` is asserted, and ``rx{k}_tready`` rises again five or six edges
after it is released. After a core reset the first beat that an ingress accepts
starts a PDU, so the sender must restart at a packet boundary.
``rx{k}_tready`` is high except in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - ``rx{k}_tready``
   * - core domain in reset
     - low
   * - feedback PDU being decoded on a child link
     - may drop, because entries are decoded at one a cycle, so such a PDU is
       taken at about one beat in 1.6 cycles
   * - a packet already claimed by its egress (design specification, section
       Cell allocation) waits for a free cell
     - low until the cell is granted
   * - first packet after a core reset, while the tables are being cleared
     - low for up to 256 cycles
   * - gather buffer full (10 words, request register included), or a new PDU
       waiting for the last writes of the previous one or for its first cell
     - low until there is room, for a few cycles

At full rate with packets of 64 bytes and more these stalls never bring a link
below one beat a cycle on average. In the drain-priority revision the last case
also arises while queues drain at full load, for at most 10 cycles at a time
(section Drain reads in the two revisions). A data PDU that is dropped at admission,
aborted, malformed or cut as oversize still has every beat accepted, so the link
keeps moving. Nothing of a dropped or aborted packet leaves the block.

Egress
~~~~~~

Once ``tx{k}_tvalid`` is high, it stays high with the beat unchanged until
``tx{k}_tready`` is high, except during a core reset, which sets ``tvalid`` low
at once and cuts a packet in progress. Between beats ``tvalid`` may fall, also
inside a packet, within the bounds given under Gaps in ``tvalid``.
``tx{k}_tuser`` gives the queue's channel on that link (``QUEUE_CFG`` field
CHANNEL), or the queue's alternate channel (field ALT_CHANNEL) when the packet
is sent remapped, and ``FB_CHANNEL`` for the block's own feedback PDUs.
``tkeep`` follows the same rule as on the ingress, and bytes outside ``tkeep``
are 0.

On an idle block, the first beat of a lone data PDU is presented on
``tx{k}`` at most 15 ``core_clk`` cycles after the edge that accepts its first
beat on the ingress. One of these cycles is spent in a register that read data
passes between the banks and the egress read buffer.

The packets of one queue leave in the order in which they were admitted. When a
queue changes link at a failure or a recovery, its first packet on the new link
starts only after the last beat of every packet of it already started on the old
link. A packet has started on a link once its first beat has been presented
there. When link k fails, the packet that has started on ``tx{k}``, if any, is
finished there, and ``tx{k}`` presents no other data packet while the link is
down. Every other packet of the link's queues leaves on its alternate, or is
discarded where the alternate is down or not valid, also one that the link's
scheduler had already taken.

Packets of one ingress are admitted in the order of their first beats. Packets of
different ingresses are admitted in the order in which their lookups are granted,
and a lookup waits until the PDUs ahead of it on its own ingress have been written
to the buffer, which has no upper bound while the buffer is full. Their order in a
queue is therefore free in general. Once the tables are cleared, a PDU whose
ingress holds no earlier PDU and has its first cell (section Ingress) is admitted
5 to 12 cycles after the edge that accepts its first beat. Of two such PDUs of one
queue whose first beats are at least 8 cycles apart, the earlier one leaves first.

Reads for a remapped queue go ahead of every other read of a bank (section
Concurrent requests), and an egress starts a complete packet of a remapped queue
only once its second word is sure to arrive before the two beats of its first
word have left. Once a complete packet of a remapped queue has started on its
alternate link, ``tvalid`` is therefore high in every cycle in which ``tready``
is high until its last beat, also while other egresses read link entries or
start stored packets at the same time and read from the same banks. Reads for
two remapped queues take turns in round robin where they meet on a bank, so the
rule is given only while every packet waiting in a remapped queue has the same
alternate link.

Packets of different queues leave a link in the order in which its scheduler
takes them. The scheduler serves remapped queues (``QUEUE_STAT`` bit REMAPPED)
first, and takes turns by queue number among the queues of each kind, remapped
or not. Each kind has a pointer of its own, which is 0 after a core reset. A
packet is taken in one of two ways, and only a dequeue request moves a pointer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Way
     - Packet taken and pointer
   * - dequeue request
     - Among the queues of the kind served that hold a packet which the
       scheduler may start when it asks, the head of the first queue at or above
       the pointer is taken, or of the lowest queue if none is at or above it.
       The pointer then moves to the queue after the chosen one, which is
       queue 0 after ``NUM_QUEUES`` - 1. It moves in the same way when the
       chosen queue can no longer start its head by the time the request is
       answered, because its credit was spent or a link changed state, and
       that packet waits for the queue's next turn.
   * - handover at admission
     - A packet admitted into an empty queue that is not remapped goes straight
       to the scheduler if the scheduler may start it, holds no packet and has
       no queue with a packet that it may start, and no dequeue request of any
       link is answered in the same cycle. Neither pointer moves.

A scheduler holds a packet from the moment it takes it until every word of it
has been read from the buffer and its first beat has been presented, and asks
for the next one while the packets ahead are still being read or sent. It holds
up to three packets and one more that has been read in full, besides those
that its egress is sending. The time of each choice is therefore not seen at
the ports, and a packet queued after the scheduler has asked waits for a later
choice. On an idle block, with nothing queued, held or being sent on any link, a
packet that the scheduler may start and whose queue is not remapped is always
handed over.

Links 0 to 4 send each data PDU with a rebuilt 3-byte header and the payload as
received. Link 5 sends the payload alone. Own feedback PDUs are sent on links 0
and 1 only. No control PDU is ever sent on links 2 to 5.

Gaps in ``tvalid``
~~~~~~~~~~~~~~~~~~

A gap is a run of cycles in which ``tx{k}_tvalid`` is low. An egress that
follows a packet while it is still arriving (cut-through) sends each beat once
its word is in the buffer, so a gap inside such a packet can last as long as the
sender's own pauses. Once the packet's last beat has been accepted on its
ingress, in cycle E, the gaps are bounded as the table gives. A packet is
complete once its ingress has written its last word and the link entry of its
last cell. The ingress writes the words still held in its gather buffer one bank
write cycle at a time, so under bank contention this can take more than 20
cycles after E.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Case
     - Bound
     - Reason
   * - inside a packet, a gap that ends later than E + 70
     - 20 cycles
     - The packet is complete, and a read of a complete packet is urgent once
       its egress holds at most 4 words. The egress asks for the next word in
       the cycle after a grant, and an urgent read is granted within 21 cycles,
       so the next word's first beat follows the last beat of the word before
       after at most 20 cycles with ``tvalid`` low.
   * - inside a packet, a longer gap
     - ends by E + 70
     - The ingress ends the packet by E + 44, and the egress then needs the last
       cell's link entry (21 cycles with its length) or the last word
       (25 cycles, since that read turns urgent only when the packet ends).
   * - between two packets on one link, when the second one's last beat was
       accepted at least 70 cycles before the first one's last beat left and it
       can start at once
     - 23 cycles
     - The scheduler asks for the second packet's first word one cycle after
       the grant of the first packet's last word or after that packet's last
       link entry, whichever shows its end, and the read is urgent. That gives
       21 cycles with ``tvalid`` low, and the bound keeps two cycles more for
       registered steps that this count does not time exactly.

A packet can start at once when neither its link nor the normal or alternate
link of its queue changes state from its first beat on, a child link's credit
for its channel covers it, no packet queued earlier for the link is still
unsent (held, dropped, aborted or discarded), and no earlier packet of its queue
is still being sent on another link. Each condition holds from the packet's first
beat on, except the one on packets queued earlier for the link, which holds from
the last beat of the packet ahead of it. The first packet of a queue after the
queue has changed link is bounded by the move instead (design specification,
section Drain time). The bounds hold with every egress reading
at once, as when several egresses start stored packets together, and with at
most one link down. No bound is given while two or more links are down.

The bounds are the sums of the terms below, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Term
     - Cycles
     - Reason
   * - wait of an urgent read from its request to its grant
     - 21
     - A bank has a read cycle every other cycle, and at most ten reads go
       first (1 + 2 x 10), two of each other egress: one in its round-robin
       turn and one more after a drain read has moved the shared pointer, or
       after a packet boundary has brought that egress back to the bank.
   * - grant of a read to the beat at the port
     - 3
     - The bank is read in the grant cycle, the word enters the read buffer in
       the next and the output register takes the beat in the one after.
   * - last beat to the last word in the gather buffer
     - 3
     - header realignment and packing of beat pairs
   * - words still to be written after the last beat
     - 10
     - the gather buffer, request register included
   * - wait of the first of those writes
     - 21
     - as for reads, two writes of each other ingress, one in its round-robin
       turn and one after a writer about to overflow went first
   * - each later write
     - 2
     - Every ingress writes its words to the banks in turn, one bank further
       each time. A writer that went first at one bank reaches the following
       banks first as well, so each later write waits at most for its bank's
       next write cycle.
   * - end of the packet on its ingress after its last write
     - 2
     - The last link entry is requested with the last word and written while
       that word waits.
   * - last link entry at the egress after the end on the ingress
     - 17
     - registered ingress state 1, request 1, round robin over six egresses 5,
       answer 1, entry registered 1, and 8 more behind a fetch already started
       for a later packet
   * - length from the link entry to the egress
     - 4
     - end token, length register, head register and output register

So the ingress ends the packet by E + 3 + 21 + 9 x 2 + 2 = E + 44. The egress
then has the length by 17 + 4 = 21 cycles later and the last word's first beat
by 1 + 21 + 3 = 25 cycles later, since that read turns urgent only in the cycle
after the packet ends, which gives E + 69, rounded to 70. The bound on the end
of a packet assumes that its ingress holds a cell for every word by E. A
claimed packet whose ingress still waits for a freed cell after its last beat
(section Ingress) ends that much later.

The count of two turns for each other egress or ingress is an argument from the
arbiters' rules, not a proof. A drain read can move the shared pointer more
than once in one wait when the drain egress crosses a packet boundary on that
bank, so the count is not exact in that case. All three bounds are checked in
simulation on every testbench run.

PDU formats
-----------

The general layout (D/C bit, DESTINATION, PATH and control PDU types) follows
3GPP TS 38.340. Bit 7 of a byte is its most significant bit.

Data PDU
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - D/C, 1 for data
   * - 0
     - 6:4
     - reserved, ignored on ingress, 0 on egress
   * - 0
     - 3:0
     - DESTINATION[9:6]
   * - 1
     - 7:2
     - DESTINATION[5:0]
   * - 1
     - 1:0
     - PATH[9:8]
   * - 2
     - 7:0
     - PATH[7:0]
   * - 3 onwards
     -
     - payload

The routing ID is {DESTINATION, PATH}, 20 bits. The ingress removes the header,
and the egress rebuilds it from the routing ID with the reserved bits at 0, so a
forwarded PDU leaves with the DESTINATION and PATH with which it arrived.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Data PDU received
     - Result
   * - fewer than 4 bytes (no payload), or a single beat with no ``tkeep`` bit set
     - dropped, counted in ``MALFORMED[k]``
   * - payload above 16,384 bytes
     - stored and sent with its first 16,384 payload bytes, ``tlast`` on the
       last of them, the remaining beats discarded, counted in ``MALFORMED[k]``
       (also when the PDU is dropped or aborted)

Control PDU
~~~~~~~~~~~

Byte 0 of a control PDU holds D/C = 0 in bit 7, the PDU type in bits 6:3 and
reserved bits in 2:0. Every control PDU received on ingress k is counted in
``CTRL_RX[k]``. Control PDUs use no cell or descriptor. The block decodes the
types below and ignores every other type.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Type
     - PDU
     - Effect
   * - 0000
     - flow-control feedback per BH RLC channel
     - On a child link k (2 to 4), sets credit[k][c] for each entry. On any other
       link, ignored.
   * - 0011
     - BH RLF indication
     - On a parent link k (0 or 1), declares link k down. On any other link,
       ignored.
   * - 0100
     - BH RLF detection indication
     - Ignored on every link. TS 38.340 lets a node treat the parent link as
       unavailable after it, and the block keeps the link up until a BH RLF
       indication or a ``LINK_UP`` write takes it down.
   * - 0101
     - BH RLF recovery indication
     - On a parent link k, declares link k up. On any other link, ignored.

A BH RLF indication or recovery takes effect a few cycles after the first beat
of its PDU, without waiting for the last beat. An indication for a link that is
already down, or a recovery for one already up, changes nothing. Any other
control PDU is discarded at one beat a cycle.

A feedback PDU holds 5-byte entries after byte 0. Each entry is a BH RLC channel
ID of 16 bits followed by an available buffer size in bytes of 24 bits, both
most significant byte first. For an entry with channel ID c below 32, the credit
of link k and channel c is set to min(size / 128, 4095) cells, rounded down.
Entries with an ID of 32 or more, and a trailing partial entry, are ignored.

A packet is announced to the egress of a child link only after a check that
finds the credit of its link and channel at least 1. The check is made once for
each packet, while it is the oldest packet that the scheduler holds and has not
announced, and a packet still arriving on its ingress is checked before its
egress claims it (design specification, section Cell allocation). A packet that
waits for credit therefore never holds its ingress. Each cell that an announced
packet begins to send, the first included, takes one from the credit, down to 0.
An announced packet is sent whole unless its link fails before its first beat,
and the scheduler of a link can hold up to three packets, of which only the
oldest is being sent. The cells sent on a link and channel can therefore exceed
its credit by at most the cells not yet begun of the packets that the scheduler
holds when it checks one.

Own feedback PDU
~~~~~~~~~~~~~~~~

The block reports its free buffer upstream on the parent links. The PDU sent on
link 0 holds one entry for each channel c whose bit is set in ``FB_MASK0``, in
ascending order of c, and the PDU on link 1 does the same for ``FB_MASK1``.
Byte 0 is 0x00 (type 0000). Each entry carries channel ID c and a buffer size of
share x 128 bytes, where

   share = max(``FREE_CELLS`` - ``RESERVE``, 0) >> S

and S = ceil(log2 N), with N the number of bits set in ``FB_MASK0`` and
``FB_MASK1`` together (S = 0 for N of 0 or 1). The shares of all entries on both
links therefore add up to at most the free pool above the reserve. The PDU is
1 + 5 n bytes long for n entries, with ``tuser`` = ``FB_CHANNEL``.

A feedback PDU falls due every ``FB_PERIOD`` core cycles on each parent link
whose mask is not zero, and never while ``FB_PERIOD`` is 0. The period restarts
at every write to ``FB_PERIOD``, so the first PDU falls due ``FB_PERIOD`` cycles
after the write. A write to a mask does not restart it. A PDU that falls due is
sent as soon as the data packet in progress on that link has ended, ahead of the
next data packet, so it is never sent inside one and is delayed by at most one
data packet. At most one PDU waits on each link, and one that falls due while
another still waits is not sent twice. A PDU that waits when ``FB_PERIOD`` is
written 0 is still sent, and one whose mask is 0 when it would start is not
sent. A PDU takes one cycle more than its ceil((1 + 5 n) / 8) beats on its link
while ``tready`` is high, so a non-zero ``FB_PERIOD`` must be at least
ceil((1 + 5 n) / 8) + 2 for the n channels of either mask. With a shorter period
the PDUs follow each other without a break and no data packet leaves that link.
``FREE_CELLS``, ``RESERVE``, the masks
and ``FB_CHANNEL`` are sampled when the PDU starts. No feedback PDU is sent on a
parent link that is down in ``LINK_UP``.

Feedthrough
-----------

``ft_out_data`` and ``ft_out_valid`` repeat ``ft_in_data`` and ``ft_in_valid``
two ``core_clk`` cycles later. Bit i enters and leaves at the same x, bit 0
westmost. The feedthrough has no ready and no reset, and it keeps running through
a core reset. ``ft_out_valid`` is known two cycles after ``ft_in_valid`` is known.
``ft_out_data`` is defined only while ``ft_out_valid`` is high, because the data
stages load only with valid.

AHB-Lite slave
--------------

The slave works on ``hclk``. A transfer starts at an edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get an OKAY response with no wait state. Only word accesses
(``ahb_hsize`` = 2) to the register map are performed. ``ahb_haddr[1:0]`` are not
decoded, so a word access always addresses the word that contains its address.

Every register is in the core domain, so every performed access crosses into it.
The data phase is extended by wait states until the core side has answered. A
wait state is a data-phase cycle with ``ahb_hreadyout`` low. The count depends
on the phase of the two clocks and is not fixed. At the nominal clocks a
register access has 5 or 6 wait states and a table access 6, when at least one
idle ``hclk`` cycle separates its address phase from the data phase of the
access before. Without that idle cycle either kind can take up to 8, because the
request of an access rises only once the acknowledge of the one before has
fallen. A table access also waits while the tables are being cleared after a
core reset, for up to 256 core cycles. ``ahb_htrans[0]`` is not decoded.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - word access to a mapped register
     - OKAY after the crossing
   * - word access to an unmapped address
     - OKAY, reads 0, writes ignored
   * - ``ahb_hsize`` other than 2
     - ERROR (two cycles), nothing performed
   * - any access while the core domain is in reset
     - ERROR (two cycles) without a request to the core, at once, or after up
       to two wait states when its address phase is in the first two ``hclk``
       cycles after ``hresetn`` is released
   * - any transfer while ``hresetn`` is low
     - not accepted, ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0

The slave takes an access in the first ``hclk`` cycle after ``hresetn`` is
released.

The core reset reaches the fabric side through a synchronizer, and its end
through a handshake. The core side leaves its reset state once ``core_rst_n`` has
passed the reset synchronizer and the fabric side has acknowledged the
reset, and the fabric side then sees the end through another two flops on
``hclk``. A fabric side in reset acknowledges at once, and an acknowledgement
counts only when it was sampled after the core reset began. Every access in that
time ends with ERROR, so an access in the first ``hclk`` cycle after
``core_rst_n`` is released always gets ERROR, except after a core reset that the
fabric side misses (Hornbill-BAP integration notes, ``hclk``), where it is
performed and ends with OKAY. The fabric side sees the start of a core reset
about 2 ``hclk`` cycles after it is asserted. For a reset that lasts longer than
the round trip, it sees the end at most 4 ``core_clk`` cycles and 3 ``hclk``
cycles, about 4 to 5 ``hclk`` cycles, after ``core_rst_n`` is released, whatever
the order of the releases of ``core_rst_n`` and ``hresetn`` and the time between
them. A core reset of any length, down to one core cycle, that is asserted after
``hresetn`` is released is seen, except in that case, and an access in progress
when it reaches the fabric side ends with ERROR at once. A core reset that is asserted
while ``hresetn`` is low can end before the fabric side has sampled it, and the
fabric reset has then already returned the fabric side to idle.

Register map
------------

Offsets are byte addresses on ``ahb_haddr[15:0]``. The access types are RW (read
and write), RO (read only, writes ignored), RC (read, a write of any value
clears) and W1C (write 1 to clear). Counters are 16 bits and saturate at
0xFFFF. Unused bits read 0. q runs from 0 to ``NUM_QUEUES`` - 1 (|queue_last|),
and the addresses of higher queues are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4842_0100
     - block identifier
   * - 0x0004
     - ``OWN_ADDR``
     - RW
     - 0
     - [9:0] own BAP address
   * - 0x0008
     - ``LINK_UP``
     - RW
     - 0x3F
     - [5:0] bit k set while link k is up
   * - 0x000C
     - ``RESERVE``
     - RW
     - 16
     - [8:0] free-cell reserve for admission
   * - 0x0010
     - ``FB_PERIOD``
     - RW
     - 0
     - [15:0] core cycles between own feedback PDUs, 0 for none
   * - 0x0014
     - ``FB_CHANNEL``
     - RW
     - 0
     - [4:0] ``tuser`` of own feedback PDUs
   * - 0x0018
     - ``FB_MASK0``
     - RW
     - 0
     - [31:0] channels reported on link 0
   * - 0x001C
     - ``FB_MASK1``
     - RW
     - 0
     - [31:0] channels reported on link 1
   * - 0x0020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [5:0] link k went down, [13:8] drain of link k finished
   * - 0x0024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables, bits as in ``IRQ_STATUS``
   * - 0x0028
     - ``FREE_CELLS``
     - RO
     - 256
     - [8:0] cells in the free list
   * - 0x002C
     - ``FREE_DESC``
     - RO
     - 128 - ``NUM_QUEUES``
     - [7:0] free descriptors (|packet_limit| at reset)
   * - 0x0030
     - ``STATUS``
     - RO
     - 0
     - [0] table clear done
   * - 0x0034
     - ``DISCARD``
     - RC
     - 0
     - head packets of remapped queues discarded because neither link could be used
   * - 0x0040 + 4k
     - ``DRAIN_TIME[k]``
     - RO
     - 0
     - [31:0] drain time of link k in core cycles
   * - 0x0060 + 4k
     - ``DROP_ADMIT[k]``
     - RC
     - 0
     - data PDUs of ingress k dropped at admission (conditions b to e)
   * - 0x0080 + 4k
     - ``DROP_MISS[k]``
     - RC
     - 0
     - data PDUs of ingress k dropped for a route miss or invalid map entry
   * - 0x00A0 + 4k
     - ``DROP_ABORT[k]``
     - RC
     - 0
     - admitted, unclaimed packets of ingress k aborted for want of a cell
   * - 0x00C0 + 4k
     - ``CTRL_RX[k]``
     - RC
     - 0
     - control PDUs received on ingress k
   * - 0x00E0 + 4k
     - ``MALFORMED[k]``
     - RC
     - 0
     - data PDUs of ingress k under 4 bytes, and oversize PDUs
   * - 0x0400 + 4q
     - ``QUEUE_CFG[q]``
     - RW
     - 0x0100_0000
     - queue configuration
   * - 0x0600 + 4q
     - ``QUEUE_STAT[q]``
     - RO
     - 0
     - queue status
   * - 0x0800 + 4(32(k - 2) + c)
     - ``CREDIT[k][c]``
     - RW
     - 0
     - [11:0] credit of child link k (2 to 4) and channel c, in cells
   * - 0x1000 + 8s + 4w
     - ``ROUTE[s][w]``
     - RW
     - 0
     - way w of route set s
   * - 0x2000 + 8a + 4h
     - ``MAP[a][h]``
     - RW
     - 0
     - half h of map entry a

``FREE_CELLS`` is 256 at reset and falls by one for each first cell that an
ingress takes for its next packet, so it reads 250 on an idle block. It counts a
cell as taken in the cycle in which it is granted and as free one cycle after it
is freed.

``DRAIN_TIME[k]`` restarts from 0 at every failure of link k and counts core
cycles until the last packet queued for link k before that failure has left its
queue, sent or discarded. A packet that link k's scheduler had taken without
presenting a beat counts as queued, since it goes back to its queue. The count
then holds its value, and it saturates at 0xFFFF_FFFF. If no queue of link k
holds a packet and its scheduler holds none unstarted when the link fails,
``DRAIN_TIME[k]`` stays 0 and ``IRQ_STATUS`` bit 8 + k is set at once.

The conditions b to e of ``DROP_ADMIT`` are the admission conditions of the
design specification (queue cell limit, reserve, free descriptor, first cell).
Condition c holds when ``FREE_CELLS`` is at least ``RESERVE`` in the cycle before
the packet is admitted or dropped. ``FREE_CELLS`` then still counts as free the
replacement first cells not yet granted, at most one for each ingress, the
packet's own included. A lone packet's own replacement is granted by then, so
for a lone packet the condition is ``FREE_CELLS`` above ``RESERVE`` as read
before it arrives.

.. list-table:: ``QUEUE_CFG[q]``
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 2:0
     - EGRESS
     - 0
     - link on which the queue's packets normally leave
   * - 7:3
     - CHANNEL
     - 0
     - ``tuser`` on the egress link
   * - 12:8
     - ALT_CHANNEL
     - 0
     - ``tuser`` when sent on the alternate next hop
   * - 24:16
     - CELL_LIMIT
     - 256
     - a packet is admitted only while the queue holds fewer cells

Software sets EGRESS to the next hop of the routes that map to the queue.

.. list-table:: ``QUEUE_STAT[q]``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - PACKETS
     - packets in the queue
   * - 16:8
     - CELLS
     - cells held by the queue's packets
   * - 24
     - REMAPPED
     - the queue's link is down and its packets go to their alternate
   * - 25
     - RETURNING
     - the link has recovered and the queue returns after its marked packet

Tables
------

The route and map tables are read and written through the ``ROUTE`` and ``MAP``
windows. A core reset clears both (every word 0) in 256 cycles, after which
``STATUS[0]`` reads 1. Lookups and AHB table accesses wait until then. An AHB
table write is a read-modify-write of the 64-bit word, one read cycle and one
write cycle on the table port.

Route table
~~~~~~~~~~~

The set of routing ID r is

   s = r[7:0] ^ r[15:8] ^ {4'b0000, r[19:16]}

Word s holds way 0 in ``ROUTE[s][0]`` and way 1 in ``ROUTE[s][1]``. A lookup
hits on a valid way whose routing ID equals r, and way 0 wins if both match.

.. list-table:: route way entry
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 31
     - VALID
     - entry valid
   * - 30:11
     - RID
     - routing ID {DESTINATION, PATH}
   * - 10:8
     - NEXT_HOP
     - egress link of the route
   * - 7:5
     - ALT
     - alternate next hop
   * - 4
     - ALT_VALID
     - the alternate may be used
   * - 3:0
     -
     - not used, written as 0

For example, DESTINATION 0x155 and PATH 0x2AA give r = 0x556AA and s = 0xF9, so
way 0 is at 0x17C8. A valid entry with next hop 1 and a valid alternate 0 is
0xAAB5_5110.

A PDU whose DESTINATION equals ``OWN_ADDR`` goes to next hop 5 with no alternate,
and the route table result is not used. A route whose NEXT_HOP is 6 or 7 finds no
map field and counts as a miss.

Map table
~~~~~~~~~

Entry a has the address {ingress link[2:0], channel[4:0]}. It gives the queue for
each next hop h from 0 to 5 in bits [7h+6:7h] of the 64-bit word, as {valid,
queue[5:0]}. ``MAP[a][0]`` holds bits 31:0 and ``MAP[a][1]`` bits 63:32, so the
field of next hop 4 (bits 34:28) spans both halves. Bits 63:42 are not used and
are written as 0. Unused table bits are stored and read back as written.

A packet whose route misses, whose map field for its next hop is not valid, or
whose queue is ``NUM_QUEUES`` or above, is dropped and counted in
``DROP_MISS[k]`` of its ingress link.

Interrupt
---------

``ahb_irq`` is the OR of ``IRQ_STATUS`` & ``IRQ_ENABLE``, formed in the core
domain as a level. It passes one ``core_clk`` flop, a two-flop synchronizer on
``hclk`` and one more ``hclk`` flop, so it follows the level about three ``hclk``
cycles late. Bit k of
``IRQ_STATUS`` is set when link k goes from up to down, by a ``LINK_UP`` write or
an RLF indication. Bit 8 + k is set when ``DRAIN_TIME[k]`` stops counting. A
write of 1 to a bit clears it. ``ahb_irq`` is low while ``hresetn`` is low. A core
reset clears ``IRQ_STATUS``, so ``ahb_irq`` falls after that delay.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two writers on one bank in one write cycle
     - A writer whose gather buffer would overflow next cycle wins, and round
       robin decides among several such writers or among the others. The loser
       retries in the bank's next write cycle.
   * - two readers on one bank in one read cycle
     - A drain read wins, then a read of a packet that is no longer in
       progress on its ingress by an egress that holds at most 4 words (the
       requested one included), else round robin.
   * - drain read against a write on one bank (base revision)
     - They never meet, because a bank's write and read cycles alternate. Drain
       reads win only among reads.
   * - drain read against a write on one bank (drain-priority revision)
     - In a write cycle the drain read takes the bank only while at most one
       writer waits on it and that writer is not urgent. A bank's write cycle
       is never taken by a read twice in a row. Section Drain reads in the two
       revisions gives every case.
   * - AHB table access against a lookup
     - The table access takes the port first, and the lookup is granted in the
       next free cycle. A lookup granted before the write cycle of a table write
       reads the old entry, and one granted after it reads the new entry. The
       write cycle comes before the access's OKAY, so the lookup of a PDU whose
       first beat is accepted after the OKAY reads the new entry.
   * - feedback entry against a credit spend on one link and channel
     - credit := max(feedback value - 1, 0)
   * - ``CREDIT`` write against a feedback entry on one link and channel
     - The register write wins.
   * - enqueue and dequeue on one queue
     - Both take place. An enqueue into a queue that the dequeue leaves empty
       loads the head registers by bypass.
   * - two packets for the last free descriptor
     - Cannot meet, because one packet is admitted a cycle.
   * - link-state change against a packet start on that link
     - A packet whose first beat is presented before the egress sees the
       failure, at most three cycles after the ``LINK_UP`` change, is finished
       on that link. Every other packet goes to its alternate, or is discarded
       as a queued packet would be.
   * - claimed packet against a new or unclaimed packet for a freed cell
     - The claimed packet gets the cell, first if a cell is held back for it
       (design specification, section Cell allocation).
   * - egress start against an abort of the same packet
     - The abort wins, and the egress frees the descriptor without sending.
   * - lookup requests of several ingresses
     - One is granted a cycle, in round robin.
   * - cell requests of several ingresses
     - One is granted a cycle. Next cells of claimed packets that have a cell
       held back go first, then next cells of other claimed packets, then every
       other request, each in round robin.
   * - link entry writes of several ingresses, or link entry reads of several
       egresses
     - One write and one read are made a cycle, each in round robin.
   * - dequeue requests of several schedulers
     - One is answered a cycle, in round robin.
   * - packets of several queues for one egress link
     - Remapped queues first, then turns by queue number, as given for the
       egress.
   * - handover at admission and a dequeue answer in one cycle
     - The answer is given, and the admitted packet is queued.
   * - own feedback PDU due and a data packet waiting on one parent link
     - The feedback PDU is sent first, after the packet in progress.
   * - ``LINK_UP`` write and an RLF PDU for the same link
     - The register write wins.
   * - event and a write of 1 to the same ``IRQ_STATUS`` bit
     - The event wins and the bit stays set.
   * - event and a clearing write on one counter
     - The counter reads 1 afterwards.
   * - AHB access while either domain enters reset
     - The access ends, with ERROR if the core side did not complete it. A write
       may or may not have been performed. No access is replayed or invented.

Drain reads in the two revisions
--------------------------------

A drain read is a read for a remapped queue. In the base revision a bank serves
reads in its read cycles only. In the drain-priority revision a drain read can
also take the bank's write cycle, but only while at most one writer waits on
the bank, that writer is not urgent, and no drain read took the bank's previous
write cycle. An urgent writer is a writer whose gather buffer would overflow
next cycle (9 of its 10 words held).

The limit of one writer follows from the bank's rate. A bank serves one writer
in each of its write cycles, which come every second core cycle, and an ingress
adds at most one word a cycle to its gather buffer. A buffer therefore gains one
word between two write cycles of a bank, or two where a PDU ends. When a drain
read takes a write cycle, the n-th writer then waiting is served n write cycles
later and can gain n + 1 words meanwhile. A writer that is not urgent holds at
most 8 words, so the first one ends with at most 10, and a second one could be
asked for 11.

The table gives the outcome on one bank in one cycle. "Taken" means that a
drain read was granted in the bank's previous write cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Requests on the bank
     - Base revision
     - Drain-priority revision
   * - write
     - drain reads and one writer, not urgent, not taken
     - The writer is granted. The drain reads wait for the read cycle.
     - A drain read is granted. The writer retries in the next write cycle.
   * - write
     - drain reads and one writer, not urgent, taken
     - The writer is granted. The drain reads wait for the read cycle.
     - The writer is granted. The drain reads wait for the read cycle.
   * - write
     - drain reads and two or more writers, none urgent
     - A writer is granted. The drain reads wait for the read cycle.
     - A writer is granted. The drain reads wait for the read cycle.
   * - write
     - drain reads and an urgent writer
     - An urgent writer is granted. The drain reads wait for the read cycle.
     - An urgent writer is granted. The drain reads wait for the read cycle.
   * - write
     - drain reads and no writer, not taken
     - Nothing is granted.
     - A drain read is granted.
   * - write
     - drain reads and no writer, taken
     - Nothing is granted.
     - Nothing is granted.
   * - write
     - drain reads and other reads, at most one writer and none urgent, not
       taken
     - No read is granted.
     - A drain read is granted. The other reads wait for the read cycle.
   * - write
     - several drain reads, at most one writer and none urgent, not taken
     - No read is granted.
     - One drain read is granted, in round robin on the bank's read pointer.
   * - write
     - other reads only
     - No read is granted.
     - No read is granted.
   * - read
     - drain reads and other reads
     - A drain read is granted, in round robin among the drain reads.
     - A drain read is granted, in round robin among the drain reads.
   * - read
     - writers and any reads
     - No writer is granted.
     - No writer is granted.

Every bank makes at most one access a cycle, a write only in its write cycle. A
read granted in a write cycle moves the bank's read pointer as any read grant
does, and its data reaches the egress in the next cycle, as in a read cycle. The
taken mark is cleared by the next write cycle that no drain read takes, and a
core reset clears it. Writes are delayed and never lost.

The rule covers the writers that wait on a bank when a drain read takes it. A
writer that reaches the bank in a later write cycle finds the writes ahead of it
one write cycle late, and the bank cannot see it coming. At full load, with
several queues draining, these delays add up. A gather buffer can then fill, or
a PDU can wait for the last writes of the PDU ahead of it, and the ingress holds
``rx{k}_tready`` low (section Ingress). The drain-priority revision thus costs
write cycles at full load, and ``rx{k}_tready`` can fall during a drain where
the base revision keeps it high. It stays low for at most 10 cycles at a time.
For a full gather buffer this follows from the arbitration: the writer is
urgent, so drain reads yield to it, and it waits at most for the five other
ingresses, one write cycle each. For a PDU that waits for the PDU ahead, the
bound is checked in simulation only. In the testbench, with three queues
draining while all six ingresses send at one beat a cycle, ``rx{k}_tready``
fell for at most 2 cycles at a time (72-byte PDUs, 9 cycles in 457), and not at
all with 64-byte or 1,500-byte PDUs or while six writers met on one bank.

``DRAIN_TIME[k]`` obeys the same bound in both revisions (design specification,
section Drain time). The revisions differ at the ports in the cycle of
individual beats and in ``rx{k}_tready`` during a drain at full load.
