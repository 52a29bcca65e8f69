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
     - argued equivalent, not proved
   * - 102
     - ``rtl/bap_ingress.sv`` line 1138, bit 1 of ``store_count_next - 1``
       stuck at 0 at a start, ingress 2
     - open, no test and no proof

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

Ingress 1's next_valid
----------------------

In the mutated netlist, the W_IDLE case of ``next_valid``'s logic loses its
clear on ``start``, and W_DISCARD gains one that ``start`` never reaches. The
two differ only where the writer is in W_IDLE with ``start`` high and either
``next_valid`` set or a next-cell grant arriving. That needs ``next_valid`` or
a pending next-cell request outside W_ACTIVE. Both are raised only from
W_ACTIVE, a kill clears ``next_valid``, and the last word of a packet cannot
be written while the request for the cell that it needs is pending.

That argument is not proved. An unbounded proof (sby, ingress 1 alone with its
clock gates as enables and the buffer manager's grant and abort as
assumptions) reached its 30-minute limit without a result, and so did a
version with a latch model of the clock gate. Bounded model checking found no
counterexample from reset through step 32 and was stopped in step 33. A
monitor in every ingress saw the state in none of the twelve bench runs.

Ingress 2's store count
-----------------------

At a start ``store_count`` is 1 or 2, so bit 1 of ``store_count_next - 1`` is
already 0. The mutant differs only if ``store_count`` reaches 3, which a
monitor saw in none of the twelve runs. Neither a test nor a proof exists yet.
