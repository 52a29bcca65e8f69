Mutant survivors of the whole sign-off
======================================

The whole sign-off of release run ``r2`` passed its mutant bars with two
survivors, and a later mutant run on the same RTL (923ee9f, bench of
e875d6f) left a third. Each was applied by hand to a scratch copy of the RTL
and run through the bench with the simulator and options of the sign-off's
bench check.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - State
   * - 12
     - ``rtl/bap_sram_bank.sv`` line 10, bank 4's write enable stuck at 1
     - killed by test=incast (reuse rounds)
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
the scenarios that caught three mutants. Survivor 12 (bank 4's write enable)
and a new survivor 1 (scheduler 5's drain mark held at 0) have no test yet,
and survivor 18 (ingress 0's ``closing_word``) is caught again by a longer
test=tables. The analysis and the runs are in `rtl_timing.rst`_.

.. _rtl_timing.rst: rtl_timing.rst
