Mutant survivors of the whole sign-off
======================================

The whole sign-off of release run ``r2`` passed its mutant bars with two
survivors, and a later mutant run on the same RTL (923ee9f, bench of
e875d6f) left a third. The first read-data buffers (2059b0e) then brought
survivor 12 back and added survivor 1. Each was applied by hand to a scratch
copy of the RTL and run through the bench with the simulator and options of
the sign-off's bench check.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - State
   * - 1
     - ``rtl/bap_egress_sched.sv`` line 857, scheduler 5's ``ctx_drain`` held
       at 0 outside reset, so link 5 marks no drain read
     - killed by test=failover (first remapped packet against urgent reads)
   * - 12
     - ``rtl/bap_sram_bank.sv`` line 10, bank 4's write enable stuck at 1
     - killed by test=incast (stale reads in known banks)
   * - 92
     - ``rtl/bap_ingress.sv`` line 1055, ``if (start)`` inverted in
       ingress 1's ``next_valid``
     - equivalent, proved by k-induction (``formal/``)
   * - 102
     - ``rtl/bap_ingress.sv`` line 1138, bit 1 of ``store_count_next - 1``
       stuck at 0 at a start, ingress 2
     - equivalent, proved by k-induction (``formal/``)

Bank 4 written on a read cycle
------------------------------

The macro model returns the old word on a write, so the read itself is
unchanged, but the word just read is overwritten with the shared write bus
of banks 4 and 5. That shows at the ports only if the word is read again
before it is written. An aborted head does this: its cells are freed at once,
it stays in its child queue until the link has credit, and the scheduler then
reads its first word and discards it (design specification, "Cell
allocation"). test=incast already made such a stale read, but the cell had
not been given to another packet yet.

test=incast now ends with three reuse rounds. In each, packets held on tx0
take ``FREE_CELLS`` down to 12, three 9,000-byte packets to tx2 and tx3
without credit are accepted and aborted, more held packets take the pool to 0
and so reuse their cells, and credit then returns before tx0 is released.
From the second round on, a one-word packet ahead moves the bank pointers, so
the aborted first words lie in banks 1, 2, 4 (twice), 6 and 7. The scoreboard
checks every byte delivered, and the round fails if an aborted packet leaves.

With the mutant (``+test=incast +signoff_mutant=12``, seed 1) the run fails::

   ERROR 48419.7 ns cycle 51347: packet 188 rx0 ch3 rid 10011 len 100 q0 on tx0 byte 83 is 00, expected f4
   BENCH FAIL ... (6 errors)

and without it (``+signoff_mutant=150``) it ends ``BENCH PASS``. A copy of the
RTL with ``u_bank4.we`` tied to 1 fails at the same cycle. The twelve bench
runs took 34.9 s together at ``-j 4`` (28.8 s before), test=incast 6.9 s
against 3.2 s.

Stale reads in known banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first read-data buffers (2059b0e) added a cycle to every read, and the
reuse rounds no longer read bank 4 twice. Their aborted first words follow bank
pointers that every earlier phase of the run has moved, so test=incast now
ends with two rounds that set the pointers instead. Each round begins with a
core reset, after which ingress k's pointer is bank k. In the first round a
four-word packet from each of ingresses 0 to 3 moves them to banks 4 to 7, and
in the second they stay on banks 0 to 3. Ingresses 4 and 5 then take the pool
down to 12 with packets held on tx0, and ingresses 0 to 3 send 9,000-byte
packets to tx2 and tx3, which have no credit, so all four are aborted with
their first words in known banks. Packets held on tx0 from all six ingresses
take the pool to 0 in 131-byte PDUs, which fill every word of a cell, and
credit returns before tx0 is released.

.. list-table:: Bench with one bank's write enable stuck at 1 (scratch copy, test=incast, seed 1)
   :header-rows: 1
   :widths: 12 20 68

   * - Bank
     - Caught in
     - First error
   * - 0
     - second stale round
     - cycle 91652, packet 427 on tx0 byte 67 is 00, expected ca
   * - 1
     - reuse rounds
     - cycle 68706, tx0 sent a packet that no ingress offered
   * - 2
     - second stale round
     - cycle 91576, tx0 sent a packet that no ingress offered
   * - 3
     - second stale round
     - cycle 91671, packet 428 on tx0 byte 83 is 00, expected fd
   * - 4
     - first stale round
     - cycle 80265, packet 370 on tx0 byte 35 is 00, expected 66
   * - 5
     - reuse rounds
     - cycle 50291, packet 188 on tx0 byte 35 is 00, expected 31
   * - 6
     - first stale round
     - cycle 80241, packet 368 on tx0 byte 115 is 00, expected 5d
   * - 7
     - reuse rounds
     - cycle 64803, packet 307 on tx0 byte 19 is 00, expected be

The copy that selects the bank by a plusarg was built once for the table. A
copy with ``u_bank4.we`` tied to 1 fails in the same way at cycle 80265 (3
errors), and the bench passes without a mutation. test=incast takes 7.3 s
against 5.2 s, and the twelve runs 35.3 s together (``build/signoff/b1``).

Scheduler 5's drain mark
------------------------

Without its drain mark, a read of link 5 for a remapped queue is served like
any other read, urgent or not, in round robin. Nothing is lost and the order
of packets is kept, so the mutant shows only in the timing of tx5 when its
reads meet reads of other egresses on one bank. In test=failover's drain race
the stored packets on tx5 waited 8 cycles to start against 1 without the
mutant. That wait is between packets, and the interface specification
bounds it only at 23 cycles.

The design specification (section Drain time) gives a bound that the mutant
can break. The first beat of a queue that has moved to its alternate leaves at
most 15 cycles after the move, because its reads go ahead of every other read.
test=failover now has 16 rounds in which link 0 fails while a cut-through packet
of its queue is on tx0. The queue moves to tx5 after that packet's last beat,
and a stored packet of it starts on tx5. At the same time tx1, tx3 and tx4 end
cut-through packets and start stored packets. One ingress writes every stored
packet in multiples of eight words, so all their first words lie in one bank,
and the cut-through packets to tx1, tx3 and tx4 grow by one beat each round, so
that their ends sweep past the move. The bench counts from the last beat on
tx0, which the move follows.

.. list-table:: First beat on tx5 after the last beat on tx0 (test=failover, seed 1)
   :header-rows: 1
   :widths: 40 30 30

   * - Rounds
     - Real RTL (cycles)
     - Mutant 1 by hand (cycles)
   * - 0 to 8
     - 14
     - 14
   * - 9
     - 14
     - 15
   * - 10
     - 14
     - 16 (fails, bound 15)
   * - 11
     - 14
     - 14
   * - 12
     - 14
     - 15
   * - 13 to 15
     - 14
     - 14

With ``ctx_drain`` held at 0 in scheduler 5 of a scratch copy, the run fails::

   ERROR 47496.6 ns cycle 50367: packet 1514 rx2 ch0 rid 10011 len 259 q0 sent its first beat on tx5 16 cycles after the last beat of packet 1510 rx1 ch0 rid 10011 len 1300 q0 on tx0, which moved its queue (bound 15)

and the drain race that follows finds a pause of 3 cycles inside a remapped
packet on tx5 (cycle 58074). The real RTL takes 14 cycles in every round, so
the check has one cycle of margin. test=failover takes 7.2 s against 6.3 s.

A first attempt judged ``DRAIN_TIME[2]`` against its bound R + B + 16 while
tx5 drained 32 stored 64-byte packets and tx0, tx1, tx3 and tx4 started stored
packets of their own. It does not catch the mutant (262 cycles against 264
without it, bound 272), because the drain count stops when the last marked
packet is taken, and tx5's read buffer covers the lost reads between packets.
The same run shows a pause inside a remapped stored packet on tx5 on the real
RTL, which the interface specification (section Egress) does not allow. The
run is kept as test=remap_start, outside the sign-off's runs, and listed in
``tests/cases/listed_misses.txt``::

   ERROR 2903.0 ns cycle 3078: tx5 left tvalid low in 2 cycles with tready high inside stored packets of a queue remapped from link 2

The pause falls 16 bytes into packet 8, the eighth packet of the remapped
queue. Its cause was not traced.

Ingress proofs
--------------

``formal/run.sh`` (``make formal``) proves both ingress survivors equivalent
with sby. The proof reads ``rtl/bap_ingress.sv`` unchanged with ``read_slang``
and binds ``formal/ingress_check.sv`` into it. Every input of the ingress is
free, reset is high in the first cycle and may return in any later one, and
``scan_en`` is low. The kit's clock gate is modeled as a latch and an AND, and
``formalff -declockgate`` moves each gated register onto the free clock with
the gate's enable, so no clock is left out. Checks begin once every reset copy
has been high.

.. list-table::
   :header-rows: 1

   * - Task
     - Ingress
     - Engine
     - Result
     - Time
   * - ``store``
     - 2
     - smtbmc yices, k-induction, depth 4
     - pass
     - 2 s
   * - ``next``
     - 1
     - smtbmc yices, k-induction, depth 8
     - pass
     - 288 s
   * - ``cover``
     - 1
     - smtbmc yices, cover, depth 30
     - every cover reached
     - 11 s

A mutant that differs only in states that the real RTL never reaches behaves
like the real RTL from reset on, so each proof shows the real RTL never reaches
the mutant's difference.

Ingress 1's next_valid
~~~~~~~~~~~~~~~~~~~~~~

In the mutated netlist the mutant flips the W_IDLE match of the state case in
``next_valid``'s logic (``_028959_`` is ingress 1's ``wstate``)::

   assign _038584_ = ! _028959_;
   assign _041395_ = _038584_ ^ _041459_[92];
   assign _003609_ = _041395_ ? _038559_ : _038623_;

W_IDLE then keeps ``next_valid`` on a start, and W_DISCARD clears it on a start,
which never comes in W_DISCARD. W_ACTIVE is selected ahead of this mux and is
unchanged. The two differ only outside W_ACTIVE with ``start`` high and either
``next_valid`` set or a next-cell grant arriving.

The proof shows that outside W_ACTIVE ``next_valid`` is 0 and no next-cell
request is up. Induction needs these lemmas as well, all proved with it:

- a next-cell request is up only in W_ACTIVE for an admitted packet that is
  not closing and has its lookup issued, and never together with
  ``next_valid``;
- while a next cell is asked for or held, the packet reaches past its current
  cell (``parser_ahead``, ``final_ahead`` or a new-cell word stored before its
  last word);
- no answer is outstanding for an admitted packet, at most one is outstanding
  at all, and that one is the newest;
- the gather pointers, count and selects agree, and the tail word is a last
  word;
- the last words in the gather storage number one for the packet being loaded
  or discarded and one for each waiting header, less one while the parser is
  inside a data PDU;
- while the parser is on the packet being loaded, no last word is stored and
  the packet's cell count (``cell_index`` plus the new-cell words stored)
  matches the parser's word count; once its length is known, the stored
  new-cell words up to its last word bring ``cell_index`` to the cell of
  ``packet_end_half``.

Induction succeeds at k = 2. Without these lemmas, abc pdr on the plain
property did not finish in 30 minutes (with a latch model of the clock gate, and
with a copy of the ingress whose gates were written as enables), and k-induction
fails on unreachable states, such as a next-cell request raised in the cycle in
which a stored last word is loaded.

Ingress 2's store count
~~~~~~~~~~~~~~~~~~~~~~~

The design specification (section "Cell allocation") gives each ingress one free
cell for its next packet and a request for a replacement once that cell is used,
and ``FREE_CELLS`` reads 250 on an idle block (Hornbill-BAP interface
specification, section "Register map"). The reference model's admission takes
the held first cell as given (condition e of the design specification, section
"Admission") and counts no spare cells. Nothing in either lets an ingress hold
three spare first cells, so no port stimulus is specified that reaches
``store_count`` = 3, and no test was written.

The RTL holds a second spare only for a moment: a dropped packet's first cell
returns to the store while a replacement may be on its way, and the second spare
is released in the first cycle without a start or an admission. The proof counts
the first cells that an ingress holds: spare ones, those of packets waiting for
a lookup or an answer, and a replacement asked for. The count never exceeds 2,
because a replacement is asked for only with no spare and at most one packet
waiting, and a start only moves a cell from the store to a waiting packet.
``store_count`` therefore never reaches 3. Induction succeeds at k = 1. A
monitor saw ``store_count`` at 3 in none of the twelve bench runs.

Checks of the proofs
~~~~~~~~~~~~~~~~~~~~

The covers reach two spare cells and a start with two spare cells (step 8), two
held cells with a replacement asked for and a lookup pending (step 10), a
next-cell grant (step 22) and a known packet end with its next cell held (step
23). On scratch copies of the RTL, each proof fails where it should. Letting the
ingress ask for a replacement with two packets waiting gives a start with
``store_count`` = 3 at step 11. Letting the writer load a new-cell word without
its grant and link entry gives a next-cell grant in W_IDLE at step 23, with the
inputs held to a steady stream to shorten the search.

After the first read-data buffers
---------------------------------

The cycle that the first read-data buffers (2059b0e) add to every read moved
the scenarios that caught three mutants. Survivor 18 (ingress 0's
``closing_word``) is caught again by a longer test=tables, as
`rtl_timing.rst`_ records, and survivors 12 and 1 by the tests above.

.. list-table:: Function checks at 5a66a19
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - 16 of 16, runs 35.3 s together (29.8 s before)
   * - coverage, lines and branches
     - 99.73% (2,963 of 2,971) and 99.49% (981 of 986), as before
   * - mutants, all and control draws
     - 30 of 30 and 18 of 20. Mutant 1 is caught by test=failover at cycle
       50367 and mutant 12 by test=incast at cycle 80265 (byte 35 of packet
       370), as by hand. Survivors 92 and 102 are the ingress states proved
       above.
   * - bench of the drain-priority revision (``make eco-bench``)
     - 16 of 16. Its first remapped packet leaves tx5 at most 14 cycles after
       the move, and ``DRAIN_TIME[0]`` is 479 cycles (476 before the new
       rounds, bound 528).

Commands: ``signoff run signoff/hornbill_bap.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mut -j 3`` (24 min; the
mutants check 1,267 s), ``signoff run signoff/hornbill_bap.toml --only
lock,design,bench --out build/signoff/b1 -j 3``, ``make eco-bench JOBS=3`` and
``tb/listed_misses.sh``. The scratch copies were built with the sign-off's
Verilator command and run as its bench runs are, from the project's root with
``+verilator+seed+1 +period_ns=0.943``.

Handover turns and the give-back flush
--------------------------------------

The mutant run on 9d48ea7 left three survivors in the schedulers besides the
two ingress states proved above (92, and 106, which is 102 of the earlier
draw). Each was applied by hand to a scratch copy for one scheduler, and the
copies of 20 and 95 pass all twelve bench runs.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - State
   * - 108
     - ``rtl/bap_egress_sched.sv`` line 561, ``!dr_push`` stuck at 1 in
       scheduler 1's ``answered``, so a handover counts as a dequeue answer
     - killed by test=local (queue turns)
   * - 20
     - line 1402 (1444 at b4b0c56, 1448 since the parking mend), scheduler
       2's ``flush_now`` without its ``!head_started`` term
     - open, neither killed nor proved: the argument below failed on two
       reachable faults of the parking register, which are now mended, the
       mutant passes every bench run, and the k-induction of section Flush of
       a started packet did not finish
   * - 95
     - line 807, scheduler 2's ``flush_now`` held at 1 for ``n_spent`` alone
     - survives, ``rf_valid`` proved equal by k-induction (``formal/``)

Queue turns after a handover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With mutant 108 a handover moves the normal pointer to the queue after
``dq_queue``. On an idle link that register holds the choice among no queues,
queue 0, so the pointer goes to 1. The queue turns of test=local already
looked for this, but they sent the upper packet and then the lower one while
the scheduler held only the handed-over packet, so each was taken on arrival
and the pointer never chose between them.

Each round now fails a second link before the two packets arrive, and two
packets of that link's queue, remapped to the egress under test, fill its
scheduler behind the held packet. Remapped queues take turns on a pointer of
their own, so the normal pointer still stands after the last dequeue. The
lower packet is sent first, so the upper one leaves first only by the pointer.
On links 2 to 5 the route's alternate is set to that link for the round.

With the mutant (``+test=local +signoff_mutant=108``, seed 1) the run fails::

   ERROR 4024.1 ns cycle 4267: packet 25 rx3 ch25 rid 1946c len 64 q5 left tx1 before packet 26 rx3 ch27 rid 1946c len 64 q7, though the last dequeue there served queue 6 and a handover moves no pointer

and a scratch copy with the change in scheduler 1 fails in the same way
(``+test=queue_turns``, cycle 4198). test=local runs to 33.6 us of simulated
time against 32.9 us.

The flush of a failed link
~~~~~~~~~~~~~~~~~~~~~~~~~~

A scheduler flushes only when its egress is quiet, which needs the head of the
egress list at its first beat, no last beat held and three cycles without a
read request. ``head_started`` is set when the egress reports the first beat
of the packet in slot 0 and cleared when that packet leaves slot 0, which it
does in the cycle after the grant of its last word, or in the first cycle
without a read request once the last link entry shows every word granted.
The last word reaches the egress at least two cycles after its grant, so the
egress is still inside the packet while ``head_started`` is high. The egress starts only
the oldest announced packet, which is the packet in slot 0 or the parked one,
and a packet in a later slot gets neither its length nor its known words while
a silent or dropped packet is in slot 0, so no start is credited to the wrong
packet. By this argument mutant 20 flushes in the same cycles as the RTL, but
it was not proved, and the premise that every start is credited to the
packet that made it was later found false until the parking register was
mended (section Parking over an unstarted packet). A probe of
the twelve bench runs and of seven seeds of test=failover never found the rest
of the flush condition with ``head_started`` high. A formal cover of scheduler
2 and egress 2 with free inputs reached it only through an ingress that
reported more words written than the packet's last link entry gives.

``ctx_spent`` is read only when a packet is given back, and only for slots
that a flush marked. The flush marks every slot that is neither silent nor
dropped and sets its flag from ``ctx_begun``, as the mutant does, and a marked
slot is dropped, so neither changes the flag afterwards. The flags of mutant
95 differ only in slots that are never given back, so the credit returned at a
give-back (``rf_valid``) is the same.

``formal/sched.sby`` proves this for ``rf_valid``, and ``formal/run.sh`` runs its
two tasks with the ingress tasks by default. The proof reads
``rtl/bap_egress_sched.sv`` unchanged and binds ``formal/sched_check.sv`` into
it, which keeps the mutant's flags beside the real ones. The flags reach only
``gb_spent`` and ``rf_valid``, so the mutant shares every other register with
the scheduler. The proof rests on these assumptions:

- scheduler 2 alone (``LINK`` = 2, ``NUM_QUEUES`` = 24), with every input free;
- reset high in the first cycle and in any later cycle that the solver picks;
- ``gb_ack`` high only while ``gb_req`` is high.

The scheduler's own three assertions are removed from the model, because one of
them expects the ingress to hold a started packet and ``ip_started`` is free
here. Induction needs these lemmas, all proved with it:

- a slot marked for give-back is valid, dropped and not silent, and its flag
  equals the mutant's;
- valid slots fill from slot 0, and ``count`` matches them;
- ``gb_req`` is high only in the give-back phase, and then ``gb_spent`` equals
  the mutant's.

.. list-table:: Scheduler proof on the RTL of 494eef4 (scheduler last changed in 3553cb9)
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - ``spent``
     - smtbmc yices, k-induction, depth 12
     - pass
     - 2 s
   * - ``spent_cover``
     - smtbmc yices, cover, depth 16
     - every cover reached
     - 3 s

Induction succeeds at depth 3 as well. Depth 12 lets the base case reach the
first refund, so a wrong model fails there with a trace. The covers reach
flags that differ from the mutant's (step 4), a give-back acknowledged without
a refund (step 7) and ``rf_valid`` (step 9).

Only ``rf_valid`` is compared. That no other output depends on the flags is
read from the RTL and not proved, and the queue manager and the other
schedulers are not in the model.

Copies outside the tree show that the check fails on a wrong model. A checker
whose mutant sets to 1 the flag of every slot that is neither silent nor
dropped, and so refunds credit for packets that never started, fails the
marked-slot lemma at step 6::

   spent: FAIL (failed assertion sched_proof._witness_.check_2203 at sched_check.sv:88.9-88.68 step 6, 2 s, ...)

With the two flag lemmas also removed, it fails on ``rf_valid`` at step 8, where
the give-back of an unstarted packet is acknowledged and the model refunds its
credit while the RTL does not::

   spent: FAIL (failed assertion sched_proof._witness_.check_2222 at sched_check.sv:97.7-97.44 step 8, 2 s, ...)

A copy of the RTL whose flush sets every marked flag to 1 fails the marked-slot
lemma at step 6 in the same way.

.. list-table:: Mutant check at fix-mutants (9d48ea7 with the queue turns above)
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - 9d48ea7
     - With the queue turns
   * - all
     - 29 of 30, survivor 20
     - 29 of 30, survivor 20
   * - control
     - 16 of 20, survivors 92, 95, 106, 108
     - 17 of 20, survivors 92, 95, 106

In both runs mutant 18 of the all draw was proved equivalent by the sign-off
and mutant 28 hung in test=control. Command: ``signoff run
signoff/hornbill_bap.toml --only lock,design,bench,mutants --out
build/signoff/mutants -j 3`` (the mutants check 1,764 s, the bench runs 65 s
together on a loaded machine).

On main at 03d457d, which adds the cut of the schedulers' read paths, the same
check gave 29 of 30 (survivor 20) and 18 of 20, with survivors 92 and 95 and
mutant 106 set aside, at ``-j 4`` (the mutants check 1,552 s).

On main at a012519 (RTL of b93c4ff, with the egress start mend) the check gave
the same result, 29 of 30 (survivor 20, with mutant 18 proved equivalent) and
18 of 20 (survivors 92 and 95, one set aside), at ``-j 3`` beside two layout
runs (the mutants check 1,757 s). Survivor 95 now sits at line 838 of
``rtl/bap_egress_sched.sv``, the same mutation of ``flush_now`` in the logic of
``n_spent``.

Parking over an unstarted packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An attempt to prove mutant 20 equivalent by k-induction, with scheduler 2 and
egress 2 in one model, stopped at a state that the argument above takes to be
unreachable, and that state and a second one were then reached from reset and at
the ports. Both are faults of the parking register, and the RTL is not changed
here.

The first fault needs a packet of one stored word. Its first word may be asked
for before its first link entry arrives, since a cell's first word needs no
entry. When the entry arrives before the grant, the grant is the grant of the
packet's last word, and the packet leaves slot 0 in the next cycle through
``done_pending``, which does not look at the parking register. If the register
still holds a packet that has not started, the new one overwrites it
(``leave_unstarted`` with ``park_valid``), which the scheduler's own assertion
at line 1567 forbids. The term of ``word_readable`` that keeps an unstarted
packet's last word back while the register is full acts only when a request
is raised, and then the entry that shows the word to be the last was not yet
known. The overwritten packet's cell and descriptor are never freed, and its
first beat is credited to the packet parked after it, so a start is credited to
a packet that has not started.

The second fault needs a packet whose words are all granted before its last
link entry arrives. The packet leaves slot 0 in the cycle that the entry
arrives. If that cycle is also the flush of a failed link, the flush marks slot
0 for its queue, but the packet moves to the parking register in the same
cycle and leaves the mark behind, and ``park_return`` is set only for a packet
that is already parked. The egress drops its list at the flush, so the packet
is neither sent nor given back, and it stays parked until the first beat of a
later packet is credited to it.

test=short_incast sends PDUs of 9 to 70 bytes from five ingresses into tx2,
half of them one stored word long, while tx2 takes beats at 20% to 97% in
twelve rounds of 300 packets, and the admission may drop what does not fit. On
the RTL, seeds 1 to 6 stop at the scheduler's assertion between 13.8 and 17.6 us
of simulated time, seed 1 with::

   [15925000] %Error: bap_egress_sched.sv:1567: Assertion failed in tb_hornbill_bap.dut.u_sched2: 'assert' failed.

A scratch copy whose assertion is replaced by a report runs to the end and
fails the idle checks::

   ERROR 19101.5 ns cycle 20256: short incast: FREE_CELLS when idle (0028) reads 000000f9, expected 000000fa
   ERROR 19121.5 ns cycle 20277: short incast: FREE_DESC when idle (002c) reads 00000067, expected 00000068
   ERROR 19336.5 ns cycle 20505: short incast: QUEUE_STAT[9] is 00000100 when idle

The test is outside the sign-off's runs and is listed in
``tests/cases/listed_misses.txt`` at seed 1. The same report in the twelve
sign-off runs never found the first fault, so the sign-off's bench still
passes. The second fault was not looked for there.

``formal/park.sby`` holds two bounded searches (smtbmc yices, depth 14) on
scheduler 2 and egress 2, in which read data reaches the egress two cycles
after its grant, as through the bank and the first read-data buffer. Every
other input is free within the assumptions below. Task ``park_over`` asserts
that the parking register is never overwritten while its packet has not
started, and ``flush_park`` that no packet leaves for the parking register in
the cycle of a flush. Both fail on the present scheduler::

   park_over: FAIL (failed assertion park_proof._witness_.check_3670 at park_proof.sv:366.7-366.115 step 10, 4 s, ...)
   flush_park: FAIL (failed assertion park_proof._witness_.check_3670 at park_proof.sv:363.7-363.64 step 8, 4 s, ...)

The ``flush_park`` trace takes a packet while its ingress is still writing it,
grants its one word, and fails the link as the ingress finishes the packet.
The first link entry is fetched once the ingress shows the packet finished and
arrives four cycles later, when the link has been down three cycles, no read
has been asked for in three and the egress holds the packet's first beat back.
At b4b0c56 ``formal/run.sh`` ran the two tasks by name only, not by default,
because they failed. A pass at depth 14 would prove nothing beyond 14 cycles.

.. list-table:: Assumptions of ``formal/park.sby``
   :header-rows: 1
   :widths: 55 45

   * - Assumption
     - Source
   * - ``gb_ack`` only while ``gb_req`` is high
     - the queue manager's give-back, as in ``formal/sched.sby``
   * - a packet is taken only into a free slot, as the answer to a request
       or as a handover while the scheduler holds nothing
     - design specification, section Scheduling and egress
   * - a read is granted only while requested
     - ``rtl/bap_bank_arb.sv``, a read candidate needs its request
   * - a link entry marks the packet's last cell as last and gives its tail
       bytes
     - design specification, sections Descriptors and Scheduling and egress
   * - an ingress reports no more words written than the packet holds, its
       count never falls, and a packet that has left its ingress does not
       return to it
     - design specification, section Cell allocation (the read rule for word
       w), not proved of the ingress RTL

After the first fault the start crediting is shifted by one packet, so
``head_started`` can be high for a packet whose first beat has not been
presented, and the second fault lies inside the flush itself. No proof of
equivalence can hold for the present scheduler. A port difference of mutant 20
was not shown either. With mutant 20 applied by hand to a scratch copy,
test=short_incast stops at the same assertion in the same cycle, since it fails
no link, and the copy passes the twelve sign-off runs. A report of the seed-1
run found no cycle in which scheduler 2 had ``head_started`` high, no read for
three cycles and egress 2 with nothing in progress. A test that caught the
mutant would have to fail a link in such a cycle, and it would fail on the RTL
through the faults themselves, so it could not join the sign-off's runs.
Survivor 20 stays open until the parking register keeps a second packet out
and a flush marks a packet that parks in its cycle.

The induction model kept packet numbers through the slots, the parking
register and the egress list, and counted the words in flight (about 100
lemmas, induction tried at depth 6). With the first fault assumed away it went
on to further lemmas and was stopped unfinished, and it is not kept in the
tree. abc pdr on the bare property ran 8 minutes without a result and was
stopped. A scratch run of test=short_incast with PDUs of 4 to 8 bytes also sent
packets of the wrong length on tx2, the first being::

   ERROR 2135.4 ns cycle 2265: packet 11 rx0 ch0 rid 22ccd len 6 q8 on tx2 has 4 bytes, expected 6

Lone packets of 4 to 40 bytes pass. This was not traced and has no test.

.. list-table:: Runs at b4b0c56 (RTL as at d9c1667)
   :header-rows: 1
   :widths: 45 35 20

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/hornbill_bap.toml --only lock,design,bench -j 2``
     - bench 16 of 16
     - 118 s
   * - ``tb/seed_sweep.sh short_incast 1 6 2``
     - 0 of 6 pass, each stopped by the assertion
     - 112 s with the build
   * - ``tb/listed_misses.sh 2``
     - every listed seed still fails, exit 0
     - a few minutes
   * - mutant 20 by hand, the twelve sign-off runs and test=short_incast
     - 12 of 12 pass, short_incast as on the RTL
     - 45 s
   * - ``formal/run.sh park_over flush_park spent spent_cover``
     - fail at steps 10 and 8, the two ``spent`` tasks pass
     - 13 s

The scratch copies were built with the sign-off's Verilator command and run,
as its bench runs are, from the project's root with ``+verilator+seed+1
+period_ns=0.943``. ``make formal``, whose default tasks are unchanged, was
not run in full.

Both faults are now mended, and test=short_incast and a new test=flush_park,
which shows the second fault at the ports, run inside the sign-off's runs
test=incast and test=failover (`scheduler_parking.rst`_). ``park_over`` and
``flush_park`` are restated as the rules that the mend keeps, pass at depth
40 and run by default. The premise of the argument above is thus no longer
known to be false, but it is still not proved. Mutant 20 applied by hand to
scheduler 2 of a scratch copy of the mended RTL passes the twelve sign-off
runs, the two new tests among them. A scratch copy of ``formal/park_proof.sv``
that asserts that the rest of the flush condition never holds with
``head_started`` high, so that mutant 20 never flushes where the RTL does not,
found no counterexample through step 19. Step 20 had not finished after 22
minutes and the run was stopped, so this bounds the search at 20 cycles from
reset and proves nothing. Survivor 20 stays open, now for want of a proof
rather than for a known fault.

On main at fa16440, with the mend and its tests, ``signoff run
signoff/hornbill_bap.toml --only lock,design,bench,mutants --out
build/signoff/mutants -j 3`` passed its bars beside a detailed route (the
mutants check 1,706 s). The all draw gave 29 of 30, survivor 20 (now at line
1448) with one mutant proved equivalent by the sign-off and one that hung,
and the control draw 17 of 20, with survivors 92, 95 (now at line 842) and
106. Mutant 106, set aside in the earlier runs, was run and survived, and it
is the one that ``formal/`` proves equivalent in the ingress.

Flush of a started packet
~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 20 (line 1449 at 7214d0e) differs from the scheduler only in a cycle in
which the rest of ``flush_now`` holds with ``head_started`` high. The flush
then marks the started packet in slot 0 for its queue, so it would be sent and
also given back. No port sequence was found that reaches such a cycle. The
only way seen into it is the one the free-input cover found, an ingress that
reports more words written than the packet's last link entry gives. The
scheduler then reads past the packet's end while the egress has already sent
it. The read rule for word w of the design specification (section Cell
allocation) rules such a count out, though that is not proved of the ingress
RTL. So no bench test was written, and a proof was attempted.

``formal/park.sby`` task ``flush_started`` asserts in scheduler 2 and egress 2
that the rest of the flush condition never holds with ``head_started`` high.
It uses the model and the assumptions of ``park_over`` (section Parking over
an unstarted packet) and adds none. The lemmas in ``formal/flush_started.svh``
give each packet taken an identity, one of 16 that nothing held uses, and
carry it through the slots, the parking register, the egress list, the read
request, the two read-data stages and the eight buffer words. About 150
assertions then tie the two blocks together:

- the buffer and packet credits of the scheduler equal what the egress and
  the read path hold;
- the egress list holds, in order, a started packet that has left, drop
  entries, the parked packet and the committed slots, and every committed
  slot and unstarted parked packet is in it;
- the words of each packet in the buffer and in flight, with those the egress
  has taken, equal the words granted for it, and its length in the list is
  the one its link entries give;
- the egress start is credited to the parked packet or to slot 0, and a
  started packet is the head of the list past its first beat, or has just
  left it with its last beat in the output register.

The last two are meant to carry the argument. A packet in slot 0 that the
egress has sent in full has had every word granted and its last entry
fetched, so it leaves slot 0 in the cycle in which ``head_started`` rises or
earlier, and in that cycle its last beat keeps ``eg_quiet`` low.

The base case holds. With every lemma and the property, a bounded run of 10
cycles from reset passed in 85 s, and one of 20 cycles on a scratch copy had
reached step 11 without a failure when it was stopped. The induction step did
not finish. Each lemma was added for an induction counterexample that smtbmc
found in seconds, in about 40 rounds, and after the last one the step at k = 1
ran 25 minutes (yices) without an answer. An earlier, smaller set at k = 2 ran
28 minutes without one. Runs at k = 1 from ``formal/run.sh``, with the
``--stbv`` encoding and with z3 were stopped in the same way (figures in the
table). So this is neither a proof nor a bounded check beyond 10 cycles, and
survivor 20 stays open.

The check fails as it should on a wrong model. A copy of
``formal/park_proof.sv`` without the assumption that an ingress reports no
more words written than the packet holds fails the induction step at once::

   flush_started: FAIL (failed assertion park_proof._witness_.check_9996 at flush_started.svh:433.59-433.119, 11 s, ...)

There the scheduler's count of full words (``full_count``) passes the
packet's last byte, which an ingress that over-reports can cause. Task
``flush_cover`` reaches a flush with a packet held in slot 0 and one with a
committed packet in slot 0, both at step 5 (6 s), so the flush condition is
not vacuous in the model.

.. list-table:: Runs for survivor 20 at 7214d0e (2 cores)
   :header-rows: 1
   :widths: 50 30 20

   * - Command
     - Result
     - Time
   * - ``formal/run.sh flush_started`` (k = 1, yices)
     - not finished, stopped by its limit
     - 1,700 s
   * - the same with ``smtbmc --stbv yices``, scratch copy
     - not finished, stopped by its limit
     - 1,500 s
   * - the same with ``smtbmc z3``, scratch copy
     - not finished, stopped by its limit
     - 540 s
   * - an earlier lemma set at k = 2, scratch copy
     - not finished
     - 28 min
   * - ``flush_started`` as a bounded run of 10 cycles, scratch copy
     - pass
     - 85 s
   * - ``formal/run.sh flush_cover``
     - both covers reached at step 5
     - 6 s
   * - ``flush_started`` without the ingress word assumption
     - fails the induction step
     - 11 s

``formal/run.sh`` runs the two tasks only by name, since ``flush_started``
does not finish. Not tried: abc pdr on the lemmas (an 8-minute run on the bare
property gave no result before, and one here was stopped at frame 9 after
12 minutes), a longer run than 28 minutes, and scheduler links other than 2.
``park_over``, ``flush_park`` and ``park_cover`` still pass (29 s together),
and ``make eco-rtl`` applies ``eco/formal.patch``, whose hunk for
``formal/run.sh`` is written again by ``diff -u`` with ``--label``.

.. _rtl_timing.rst: rtl_timing.rst
.. _scheduler_parking.rst: scheduler_parking.rst
