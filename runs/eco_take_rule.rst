ECO revision: the take rule beyond the bench
============================================

The drain-priority arbiter lets a drain read take a write cycle only while at
most one writer waits on the bank and that writer is not urgent. An arbiter
without the second-writer term (``wr_others`` in ``eco/rtl.patch``) is the rule
from before review row CR-11, and it passed the revision's bench. Its only
check was the arbiter's own assertion, and sign-off runs mutants without
assertions. This record covers the search for a test that fails on that
arbiter.

No check at the ports
---------------------

The bench sees the ports only, and sign-off's rules keep it outside the design.
A take against two waiting writers changes the ports only through the gather
level of the writers behind it. That level shows only when a buffer fills and
``rx{k}_tready`` falls. The interface specification (section Drain reads in the
two revisions) allows that fall during a drain with either rule, because a
writer that reaches a bank after a take, which the rule allows, can fill its
buffer too, and it bounds both causes alike by 10 cycles. Its table of outcomes, which does
separate the rules, is stated for one bank in one cycle, which no port shows.
No sharper rule at the ports follows from the documents. A stricter limit on
``rx{k}_tready`` in a chosen phase would rest on the runs below and not on the
design, so none was written.

test=failover on a copy of the patched RTL with the term removed and the
arbiter's assertions deleted, seeds 1 to 5, passes every run, for example on
seed 1::

   six writers on one bank sequence against drains: rx_tready low with tvalid high in 21 cycles of 3130, longest 2 cycles on rx5
   full-load drain of 72-byte packets: rx_tready low with tvalid high in 16 cycles of 457, longest 2 cycles on rx5
   BENCH PASS

and the patched RTL gives, on the same seed::

   six writers on one bank sequence against drains: rx_tready low with tvalid high in 0 cycles of 3125, longest 0 cycles
   full-load drain of 72-byte packets: rx_tready low with tvalid high in 9 cycles of 457, longest 2 cycles on rx0

Fix
---

The table is proved on the arbiter alone. ``eco/formal.patch`` adds
``formal/take_rule_check.sv``, which states each row of the revision's column
of the table, one access a cycle and the bank pins, ``formal/take_rule_proof.sv``,
which drives ``bap_bank_arb`` with free requests and a free reset, and
``formal/take_rule.sby``, and lets ``formal/run.sh`` name their tasks. The
patch is written as the other two are, by ``diff -u`` with ``--label a/PATH
--label b/PATH`` between the base file, or ``/dev/null`` for a new one, and the
changed copy. The arbiter's own assertions are removed from the model, so that
the check alone decides. ``make eco-formal`` applies the patches and proves
bank 0 (``take_even``) and bank 1 (``take_odd``), and its cover task reaches a take beside one writer, a writer granted over a drain read while two
wait, and a writer granted after a take. ``make eco-signoff`` runs it with the
revision's other checks. The design specification (section Revisions) now gives
the rule once, where its first paragraph had given the rule from before CR-11,
and says why the proof stands in for the bench.

Runs
----

Every run on this branch, with at most two cores.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Command
     - Result
     - Figures
   * - ``make eco-formal``
     - pass
     - take_even, take_odd and take_cover, 1 s each
   * - the same check on a copy of ``build/eco/src`` without the term
     - fails
     - both banks, in the first write cycle
   * - ``make eco-bench JOBS=2`` (bench unchanged)
     - bench 16 of 16
     - ``bench_drain_cycles`` 438, ``bench_drain_ready_low_cycles`` 2; the
       runs took 66 s together beside a layout run, over the 40 s that
       sign-off asks for
   * - test=failover without the term, seeds 1 to 5
     - passes
     - longest ``rx_tready`` low 2 cycles

The copy without the term was made and checked with::

   cp -r build/eco/src $M
   sed -i "s/ && (wr_others == '0) && !write_taken;/ \&\& !write_taken;/" $M/rtl/bap_bank_arb.sv
   FORMAL_BUILD=$M/formal_out $M/formal/run.sh take_even take_odd

which prints::

   take_even: FAIL (failed assertion take_rule_proof._witness_.check_559 at take_rule_check.sv:104.9-104.31 step 1, 1 s, ...)
   take_odd: FAIL (failed assertion take_rule_proof._witness_.check_559 at take_rule_check.sv:104.9-104.31 step 2, 1 s, ...)

Line 104 is the row of two or more writers, none urgent, in a write cycle. In
the trace, writers 1 and 3 wait on bank 0 at 8 words, link 5's drain read names
the bank and the previous write cycle was not taken, and the arbiter grants the
drain read. That is the case of CR-11 with two writers.

The check also fails on three other arbiters, each on the row that it breaks:
the base arbiter (a drain read with one writer, not taken, is not granted),
the revision without the taken term (the writer after a take is not granted)
and the revision without the urgent term (a write and a read in one cycle).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Arbiter without the second-writer term
     - Before
     - After
   * - revision's bench, test=failover seeds 1 to 5
     - passes
     - passes
   * - checked by
     - its own assertions, absent in mutant runs
     - ``make eco-formal``, fails

Not covered
-----------

Sign-off's mutant check runs the bench alone, so if its draw ever fell on the
term, that mutant would still count as a survivor, and the row stays in
``signoff/pending`` with this cause. The proof takes the arbiter's inputs as
free. That the ingresses raise the urgent level and request the right bank is
checked by the bench only. The round-robin order within a class is not
checked, and banks 2 to 7 differ from banks 0 and 1 only in the bank number
that reads are compared with. The coverage and mutant runs of the revision were
not repeated, since neither the RTL nor the bench changed.
