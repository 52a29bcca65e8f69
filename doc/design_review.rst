Hornbill-BAP design review
==========================

The plan was reviewed twice against the requirements, by working concrete cases
through it. Each row gives a fault that could be shown,
its severity, the change to the plan or the reason for none, and the test or run
that covers it. Tests are the runs of the top-level testbench (``test=NAME``) and
the two Murphi models, ``model/murphi/bap_messages.m`` (messages) and
``model/murphi/bap_qmgr_pipe.m`` (queue manager pipeline).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With ``tx{k}_tready`` registered at the pin, the egress either loses the
       beat on show when the sink drops ready for a cycle, or falls to half a
       beat a cycle.
     - serious
     - ``rx{k}_tvalid`` and ``tx{k}_tready`` drive their link's boundary register
       enables directly. Every output still comes from a flop.
     - test=gaps
   * - DR-2
     - Six links of back-to-back 64-byte packets need 0.75 enqueues a cycle. With
       the length and the old tail's next field written separately, each takes 2
       to 3 writes on the descriptor RAM's single write port.
     - serious
     - The descriptor holds no length. Each queue holds a pre-allocated next
       descriptor, so an enqueue is one write.
     - test=workload (100% port throughput on six links, 64-byte packets)
   * - DR-3
     - With cells freed only at a packet's last beat, four links of 1,500-byte or
       9,000-byte packets fill all 256 cells while the packet being sent still
       needs one. No cell can be freed and every link stops.
     - serious
     - A cell is freed once its last word is read. A started packet has first
       claim on freed cells. Admission is made at the first beat.
     - test=incast, deadlock check of ``bap_messages.m``
   * - DR-4
     - Child 2 reports no credit while parent 0 keeps sending for it. The
       descriptors fill, every ``tready`` drops, and the feedback PDU that would
       restore credit can never be accepted.
     - serious
     - A packet over its queue's limit or below the free reserve is dropped whole
       and counted. Control PDUs use no cell or descriptor. Own feedback
       advertises shares that add up to at most the pool.
     - test=credit, deadlock check of ``bap_messages.m``
   * - DR-5
     - Credits on queues to link 5 and to the parent links are never renewed,
       because no feedback comes from those peers, so local and uplink traffic
       stops after the initial credit. Own feedback sent on ``tx5`` reaches the DU
       as data.
     - serious
     - Credits are kept only for child links 2 to 4, by link and channel. Own
       feedback goes out on links 0 and 1 only.
     - test=local (long local and uplink runs without a stall, no control PDU on
       ``tx5``)
   * - DR-6
     - With a toggle handshake, a core reset after an odd number of accesses
       replays the last AHB write, and a fabric reset invents one. An access in
       the first ``hclk`` cycle after ``hresetn`` ends is lost.
     - serious
     - Four-phase level handshake, idle on both sides after either reset, its
       flops reset by both resets synchronized into each domain. ``hresetn`` is
       released on an ``hclk`` edge, so the slave takes the first access. Core
       accesses during a core reset end with ERROR.
     - test=resets
   * - DR-7
     - A flow has P1 to P5 queued for link 0 when link 0 fails. P6 takes the
       alternate into another queue and leaves before P2 to P5. The same happens
       when the queue lacks credit on the alternate, or when a lookup in flight
       enqueues after the queue stopped draining.
     - serious
     - New packets for a failed hop join the same queue, so one FIFO keeps the
       order. A remapped queue sends each packet on the alternate recorded in its
       descriptor and is served first. Credits are shared by whichever queue
       sends on a link and channel.
     - order check of ``bap_messages.m``, test=failover (failure during a long
       packet with later packets of the flow)
   * - DR-8
     - Parents 0 and 1 are each other's alternates. Link 0 fails, then link 1
       fails before the remapped queue drains. Link 0 recovers, but the queue is
       not empty and never returns. Its packets take every descriptor and all
       ingress stops.
     - serious
     - Every link-state change applies to every queue. A recovering link's queues
       mark their tail and return after it leaves. A head packet whose next hop
       and alternate are both down is discarded and counted.
     - test=failover (double failure, recovery under load), ``bap_messages.m``
       with two links failing and recovering
   * - DR-9
     - Every flop resets synchronously and idle links are clock-gated. At
       power-up the gate enables are unknown or off, so gated flops see no edge in
       reset and ``rx{k}_tready`` and ``tx{k}_tvalid`` stay unknown.
     - serious
     - Every clock gate is enabled while its domain's reset is asserted.
     - the four-state reset simulation
   * - DR-10
     - Both banks' 6:1 write muxes inside each 18 um channel bring the whole
       768-bit write bus in at the north mouth, about 850 vertical wires against
       about 1,090 tracks, 104% of the derated capacity before the channel's own
       cells.
     - serious
     - The write muxes of each pair stand in the north band above its channel, so
       about 340 wires enter. The four small macros stand at the west ends of the
       bands, outside the bus corridors.
     - global route of runs ``h0`` and ``e1`` (runs/route_first.rst) and of
       run ``f1``, the frozen RTL (runs/route_full.rst), channel congestion
       and overflow. All end with no overflow on any layer (``f1``: M2 at
       50.2% of its resources, M3 at 43.6%), with the channels 43.34 um wide
       at the present size. The 18 um case of the plan no longer arises.
       Release run ``r2`` (runs/release_r2.rst): global route with no
       overflow (38.13% usage), and detailed routing with no violation after
       its twelfth iteration.
   * - DR-11
     - SRAM clock pins joined to the register tree after it is built put 25 fF on
       a leaf sized for flops, about 40 ps of skew and about four hold buffers on
       each of 256 pins in a full channel.
     - serious
     - Each bank gets a leaf buffer of its own at the level of its channel's
       register leaves. Bank-to-flop skew is measured, and hold at a macro input
       is budgeted at 50 + 10 ps plus that skew.
     - clock tree of run ``h0`` (runs/route_first.rst): bank-to-flop skew 0
       to 24 ps, and 1,602, 2,458, 134 and 1,190 hold buffers in channels 0
       to 3. Clock tree of run ``f1`` on the frozen RTL
       (runs/route_full.rst): bank-to-flop skew -8.6 to 32.4 ps for the
       twelve macros, with 16,174 hold buffers in all. Release run ``r2``
       (runs/release_r2.rst): bank-to-flop skew 3.5 to 24.6 ps after the
       tree, 9,612 hold buffers in all on the final database (420, 51, 49
       and 42 in channels 0 to 3). Its whole sign-off still misses hold at
       the macro inputs at TT and FF (worst -55.02 ps at FF, from
       ``u_ingress3.wr_data[110]`` into bank 3's write data), listed in
       signoff/pending.
   * - DR-12
     - Control PDUs have a 1-byte header. Stripping 3 bytes from every PDU cuts
       the first channel ID of each feedback PDU.
     - minor
     - Only data PDUs lose 3 bytes.
     - test=control (feedback and BH RLF indication PDUs)
   * - DR-13
     - The macros' typical-only view was derated by 10% for the SS budget, while
       the kit's cells slow by about 1.47 times from TT to SS.
     - minor
     - The budgets use 320 ps clock to output and 74 ps setup, marked as
       estimates.
     - trial placement and global route (runs/), placed timing at SS read against
       the budgets by path class.
   * - DR-14
     - Margins of one width on every side make the die 1.395 to 1, not 1.4.
     - minor
     - The east and west margins are 1.4 times the north and south margins.
     - the floorplan check in CI
   * - DR-15
     - The output budgets were said to lose the clock insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, so insertion is not spent in them, and sign-off holds the skew
       of port registers about that mean.
     - sign-off clocks check

Second review
-------------

Each case held for the plan and was answered by a change to it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Child links 2 and 3 have no credit. Four 9,000-byte PDUs (0 to 2, 1 to 3,
       2 to 3, 3 to 2) are admitted into an empty pool and need 284 of the 256
       cells. None can start and no cell is freed, so ingresses 2 and 3 hold
       ``tready`` low and the feedback queued behind them never arrives.
     - serious
     - An admitted packet not yet started that finds no free cell is aborted, its
       cells freed at once and its remaining beats discarded and counted. One
       cell is kept for each started packet. Credit is checked only when a packet
       starts.
     - test=incast, ``bap_messages.m``
   * - SR-2
     - With every bank in one phase, a link can write a word only every second
       cycle. 72-byte packets (9 beats, 69 payload bytes, 5 words) need 5 words in
       9 cycles on each link and 3.33 writes a cycle in all, so the backlog grows.
     - serious
     - Odd and even banks are in opposite phases, so consecutive words go out in
       consecutive cycles. Bank load recomputed for 5 words in 9 beats (83%).
     - test=size72
   * - SR-3
     - One descriptor is held for each queue, so only 128 - ``NUM_QUEUES``
       packets fit. With 32 queues packet 97 of a burst of short packets passes
       the cell tests but finds no descriptor.
     - serious
     - A free descriptor is a third admission condition, taken at admission. The
       packet limit is 128 - ``NUM_QUEUES``.
     - test=credit, ``bap_qmgr_pipe.m``
   * - SR-4
     - A queue waiting to return to its recovered link is stranded when its
       alternate fails.
     - serious
     - A remapped queue whose head's alternate is down while its own link is up
       returns at once, after any started packet has finished.
     - test=failover
   * - SR-5
     - The feedthrough has no ready, so cache-link beats that enter during a core
       reset are lost and the neighbours' transfers silently dropped.
     - serious
     - The feedthrough registers have no reset and keep running through a core
       reset. ``ft_out_valid`` is known two cycles after ``ft_in_valid`` is.
     - test=resets

Changes after the reviews
-------------------------

The trial synthesis changed the plan's sizes, so the changed parts were worked
through again in the same way. Each row gives the case, the change and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - The plan sized the core for about 7,800 um2 of cells. The first full-size
       netlist has over three times that, so the plan's 238 um by 170 um core,
       its 18 um channels and its band heights no longer hold.
     - serious
     - The floorplan script sizes the core from the scan netlist at 52%
       utilization and 1.4 to 1, and places the bank row and channels by query.
       At the trial size the core is 337 um by 241 um and the channels are
       42.85 um wide. The channel congestion case of DR-10 is then judged at
       that width, not at 18 um.
     - trial placement and global route (runs/), the floorplan check in CI
   * - CR-2
     - The first-beat latency of a lone packet grew from the plan's 10 cycles to
       13, because every word passes through the gather storage and a packet
       starts from its header slot. The margin to the 15-cycle limit falls from
       five cycles to two.
     - minor
     - No change. The limit holds and is asserted.
     - test=latency
   * - CR-3
     - A started packet accepted while no cell is free, or a replacement cell
       granted between a start and its acceptance, can leave a started packet
       without a cell while its ingress holds ``tready`` low (model findings M-2
       and M-3).
     - serious
     - The buffer manager accepts a start only while FREE_CELLS exceeds the
       number of started packets, at most one a cycle, and grants no other cell
       in that cycle. While more than seven cells above that are free, every
       start of the cycle is accepted, by a counting argument that the model
       does not cover.
     - ``bap_messages.m``, test=incast
   * - CR-4
     - Each ingress's link clock gate drives its nine slot gates and its word
       gate. The tree builder puts every gate on a tree of its own near the
       root, so the link gate's clock arrives about 380 ps before its
       registers' and its enable, formed from leaf registers, misses by up to
       222 ps after the tree. The buffer manager's owned-cell gates and the
       first feedthrough stage behave alike.
     - serious
     - Partly closed. Since 85d69e5 every gate hangs on the ungated tree, with
       the link enable folded into the enables of the slot and word gates, so
       that no gate drives another. After the tree of run ``f1`` the worst
       slot gate enable misses by 41.69 ps and the feedthrough's first stage
       by 60.85 ps, against 222 ps before. Open: the tree builder still puts
       each gate near the root, about 380 ps above its registers.
     - clock tree of runs ``h0`` and ``e1`` (runs/route_first.rst) and
       ``f1`` (runs/route_full.rst)
   * - CR-5
     - Each unit's local reset copy drives a buffer tree of several hundred
       flops. With routed parasitics these are the worst paths, -480.5 ps.
     - serious
     - Open. In run ``f1`` the worst path at global route (-320.59 ps) is
       still a reset copy's tree, of BUFx2 cells driving 43 to 54 fF each: an
       electrical miss that repair on routed parasitics is meant to take. The
       global-route stage no longer repairs (its repair did not fit in the
       stage), so more kept copies in the RTL or repair by ECO on the routed
       database remain to be chosen.
     - global route of runs ``e1`` (runs/route_first.rst) and ``f1``
       (runs/route_full.rst)
   * - CR-6
     - An egress that falls behind competes for the bank's read cycles in plain
       round robin with egresses whose read buffers are nearly full, and can
       drop ``tvalid`` inside a packet that is already stored whole.
     - serious
     - Partly closed. A read is urgent while it reads a packet that is no
       longer in progress on its ingress and its egress holds at most four
       words, and urgent reads go after drain reads and ahead of round robin.
       The scheduler reads the first word of a cell before that cell's link
       entry and keeps its full-word report valid until the length reaches the
       egress. Of gaps seeds 1 to 300 one fails (16 before), and of seeds 301
       to 600 none (10 before). Open: an egress that follows a packet by
       cut-through holds no words when the packet becomes complete, and then
       waits for the last cell's link entry and for its reads, which meet on
       one bank with the urgent reads of other egresses whose packets became
       complete at the same time. In seed 110 the gaps fall 5 to 11 cycles
       after the packet became complete. The interface specification gives
       no time for this change from cut-through to stored, and the testbench
       counts a packet as stored 30 cycles after its last beat, while its
       ingress can write the last word 26 cycles after it (seed 110). Also
       open: the scheduler learns that a cut-through packet has ended only
       from its last cell's link entry, so the stored packet behind it can
       start 1 or 2 cycles late, and egresses that start stored packets
       together with few words lose reads to each other and to drain reads.
       Only a started packet of a remapped queue is sure to keep ``tvalid``
       high there (test=failover, drain rounds against urgent reads).
     - test=gaps and test=gaps with seed 11 (failed before the change); seeds
       1 to 600 outside the run list; test=failover (signoff/pending)
   * - CR-7
     - At about 240,000 cells the detailed router's memory grows with the
       share of the block that is routed: 22 to 24 GB at 10% of its first
       iteration at 4, 8 or 12 threads and with either allocator, and 46.7 GB
       at 60%, where the kernel stopped it. The machine has 47 GB.
     - serious
     - Partly closed. Fewer threads and another allocator do not help. On
       gcells of twice the global router's pitch, with the repair iterations
       bounded at five, the block routes in 2 h 54 min to 13 violations, with
       a router's peak of 44.1 GB and up to 2.9 GB in a swap file while a
       testbench build ran beside it. The block's size, about four times its
       planned cell count, remains the cause, and the route has no margin on
       this machine.
     - detailed routes of run ``f1`` and four probes from its global-route
       database (runs/route_full.rst)
   * - CR-8
     - ``hresetn`` is released shortly before ``core_rst_n``. The fabric side's
       answer, high in reset, falls for a cycle while its synchronizer fills,
       and the core side, which samples the answer only after its own reset,
       waits for it to rise again. At 9 of 33 release offsets a read sampled
       up to 12.40 ns after ``core_rst_n`` rises still ends with ERROR,
       against 3 ``core_clk`` plus 3 ``hclk`` cycles (10.33 ns).
     - serious
     - The core side samples the answer during its reset as well, counts it
       only from the second core cycle after ``core_down`` rose and keeps it
       once seen, so ``core_down`` falls in the first cycle after the reset.
       A core reset of one or two cycles asserted after ``hresetn`` rises
       was found to be seen before the change as well. One asserted while
       ``hresetn`` is low can end unseen in either version, and the fabric
       reset covers it.
     - test=resets, 33 release offsets from -6 to 6 ns, each with a core reset
       of one cycle 0.2 to 9.8 ns after ``hresetn`` rises that must end a table
       read in progress with ERROR. The bound is 4 ``core_clk`` plus 3 ``hclk``
       cycles since CR-9.
   * - CR-9
     - The core reset synchronizer's first stage drives the 22 kept copies of
       its second stage, one for each unit, spread over the block, so the
       flop that can go metastable has 22 loads and long wires before the
       stage that must resolve it.
     - serious
     - Two flops in series, then a kept third stage for each unit, fed by
       the second flop. Reset assertion and release reach the units one core
       cycle later, and the fabric side sees the end of a core reset within
       4 ``core_clk`` plus 3 ``hclk`` cycles (11.27 ns) instead of 3 plus 3.
     - sign-off crossings and structure checks on the next placement (not
       run yet); test=resets, and test=gaps, whose default seed failed with
       the third stage before the urgent reads of CR-6
   * - CR-10
     - The timing changes after the freeze (replicated credit reset and
       registered CREDIT write strobes, first read-data buffers after the bank
       mux, each ingress's urgent request registered a cycle ahead, one credit
       lookup a queue) were worked through cycle by cycle, and no functional
       fault was shown. The plan's latency text still gave 4 cycles of margin,
       while the first beat now leaves after 14 of the 15 cycles, and a lone
       packet's latency can take two values a cycle apart, with the phase of
       its bank.
     - minor
     - The latency text states the 1-cycle margin and the phase dependence.
       The 15 reset copies and the three copies of the written value must
       survive synthesis.
     - test=latency, still to be extended to every link at both arrival
       parities; synthesis of 308260b kept the reset copies and strobes
       (205,051 cells); global route of run ``n1``
   * - CR-11
     - In the drain-priority revision a drain read yields a write cycle only to
       a writer already at 9 words. Three writers at 8 words waiting on one
       bank become urgent together after the drain takes the write cycle, and
       the third reaches 11 words, one more than the gather buffer holds, where
       the base revision serves it at 10. In the plan's six-writer sizing case
       the last writer ends at 10 words instead of 6, and the write cycles
       left to writers during a drain fall below the full-load need at every
       packet size, so ``rx{k}_tready`` can fall during a drain.
     - serious
     - Closed in the RTL patch and bench. A take makes the n-th waiting
       writer wait n write cycles and gain up to n + 1 words, so a drain read
       now takes a write cycle only while at most one writer waits on the
       bank and that writer is not urgent. Writers that reach the bank after a take are still delayed by
       it, so at full load ``rx{k}_tready`` can fall during a drain. The
       interface specification states that cost, at most 10 cycles at a
       time, and the plan derives the rule.
     - test=failover of the revision's bench: six writers on one bank
       sequence against three drains (``rx_tready`` low for 2 cycles with the
       earlier rule, never with the new one), full-load drains of 64, 72 and
       1,500-byte PDUs and the 512-byte drain, all judged against 10 cycles
       (1 cycle measured, at 72 bytes); the arbiter's assertion that no drain
       read takes a write cycle with a second or an urgent writer waiting
       (run record "ECO revision: drain reads against waiting writers"); the
       proof of the arbiter's outcome table, ``make eco-formal``, which fails
       without the second-writer term where the bench passes (run record
       "ECO revision: the take rule beyond the bench"). The
       layout script builds the rule, proved equivalent to the patched RTL
       on run ``n1``'s global routes (run record "ECO revision: layout of
       the drain-priority change").
