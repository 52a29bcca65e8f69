ECO revision: drain reads against waiting writers
=================================================

Review row CR-11 found that the drain-priority arbiter yielded a write cycle
only to a writer already at the urgent mark (9 of its 10 words). A bank serves
one writer a write cycle, so three writers at 8 words that wait on one bank when
a drain read takes it all turn urgent together, and the third is asked for an
eleventh word before its turn. The ingress then holds ``rx{k}_tready`` low
during the drain. The urgent mark judges each writer alone, while the overflow
depends on how many writers wait behind the take.

Fix
---

After a take the n-th waiting writer waits n write cycles, and its gather
buffer can gain n + 1 words in that time, one a cycle at most and two between
write cycles only where a PDU ends. From 8 words only the first writer is sure
to stay within 10, so a drain read now takes a write cycle only while at most
one writer waits on the bank and that writer is not urgent (``eco/rtl.patch``,
``wr_others``). The ``write_taken`` flop is unchanged. The arbiter asserts in
every write cycle that no drain read is granted with a second or an urgent
writer waiting. The interface specification (section Drain reads in the two
revisions) and the design specification (sections Revisions and Drain time)
give the rule and its cost.

The rule covers the writers that wait when the drain read takes the bank. A
writer that reaches the bank later finds its writes a write cycle behind, and
at full load with three queues draining these delays still fill a gather
buffer now and then, or make a short PDU wait for the one ahead. That cost is
stated: ``rx{k}_tready`` can fall during a drain for at most 10 cycles at a
time, the wait of a full, and therefore urgent, writer behind the five other
ingresses.

Bench
-----

test=failover of the revision's bench (``eco/tb.patch``) records every run of
cycles with ``rx{k}_tvalid`` high and ``rx{k}_tready`` low while queues are
remapped and judges the longest against 10 cycles. It does so in the 512-byte
drain that was already there and in four new phases after a core reset:

- six writers on one bank sequence: packets of 8 - k words bring every bank
  pointer to bank 0, then all six ingresses send 1,500-byte PDUs in the same
  cycle for eight rounds, into the queues of links 0, 3 and 4, which are down,
  so every read is a drain read and the writers meet on the first bank of each
  round;
- full-load drains of 64, 72 and 1,500-byte PDUs: links 0, 3 and 4 go down,
  stored PDUs gather while their alternates hold ``tready`` low, and then all
  six ingresses send at one beat a cycle into the same queues while links 1, 5
  and 2 drain them.

The figure ``bench_drain_ready_low_cycles`` is the longest such run over the
whole test. The bench sees only the ports, and an ingress never stores more
than 10 words, because it stops taking beats, so an eleventh word shows as
``rx{k}_tready`` low. The gather-level check is therefore the arbiter's
assertion above, which holds in every cycle of every run.

A scratch copy of the bench with counters inside the block (not kept) showed
that the six-writer phase makes the case of the review: with the earlier rule
10 write cycles had three writers at 8 words or more and a waiting drain read,
and one of them was taken.

Runs
----

Every run at 276eeba with ``JOBS=2`` on a machine that was routing with 12
threads, so the times are loose. The twelve runs of the revision's bench took
38.5 s together (test=failover 10.0 s), and 44 s in the mutant run, over the
40 s that sign-off asks for. The first mutant run was stopped after two
minutes, when the memory left beside the routing job fell to 1 GB, and the
second ran once the router had shrunk (26 minutes).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Command
     - Result
     - Figures
   * - ``make eco-bench``
     - bench 16 of 16
     - ``bench_drain_cycles`` 479, ``bench_drain_ready_low_cycles`` 1, throughput 100% at 64 and 72 bytes, first beat 14 cycles
   * - ``make eco-base-bench``
     - bench 16 of 16
     - ``bench_drain_cycles`` 479, ``bench_drain_ready_low_cycles`` 0
   * - ``make bench``
     - bench 16 of 16 on the base
     - throughput 100%, first beat 14 cycles
   * - ``make eco-coverage``
     - coverage passes
     - lines 99.73% (2,982 of 2,990), branches 99.50% (991 of 996), none missed in ``bap_bank_arb``
   * - ``make eco-mutants``
     - mutants pass
     - 30 of 30 over all modules, 18 of 20 in control logic; survivors 92 and 102 in ``bap_ingress``, the two of the base
   * - ``eco/arbiter_size.sh``
     - one arbiter mapped alone
     - 301 cells in the base, 316 with the new rule (314 with the earlier one)

From the failover logs, first with the earlier rule, then with the new one::

   six writers on one bank sequence against drains: rx_tready low with tvalid high in 18 cycles of 3130, longest 2 cycles on rx5
   full-load drain of 72-byte packets: rx_tready low with tvalid high in 16 cycles of 457, longest 2 cycles on rx3

   six writers on one bank sequence against drains: rx_tready low with tvalid high in 0 cycles of 3125, longest 0 cycles
   full-load drain of 72-byte packets: rx_tready low with tvalid high in 9 cycles of 457, longest 1 cycles on rx5

Before and after
----------------

The earlier rule was run with the final bench in a scratch build. The counters
come from the scratch copy with counters, over the whole of test=failover.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Measure
     - Base revision
     - Earlier rule
     - New rule
   * - ``DRAIN_TIME[0]``, 512 beats (bound 528)
     - 479
     - 479
     - 479
   * - longest ``rx_tready`` low in a drain, six writers on one bank sequence
     - 0
     - 2 (18 cycles in all)
     - 0
   * - the same, 64-byte full-load drain
     - 0
     - 0
     - 0
   * - the same, 72-byte full-load drain
     - 0
     - 2 (16 cycles in all)
     - 1 (9 cycles in all)
   * - the same, 1,500-byte full-load drain and 512-byte drain
     - 0
     - 0
     - 0
   * - write cycles taken by drain reads
     - 0
     - 9,330
     - 8,801
   * - of those, with two or more writers waiting
     - \-
     - 357 (36 with three or more)
     - 0
   * - write cycles with three writers at 8 words or more and a waiting drain read
     - 0
     - 10 (1 taken)
     - 0
   * - cycles with a gather buffer full and a word waiting for it
     - 0
     - 35
     - 9
   * - urgent writers refused in two write cycles of their bank in a row
     - 0
     - 6
     - 0
   * - arbiter cells, mapped alone
     - 301
     - 314
     - 316

With the bench of e888ffa, before its outcome checks were merged, the earlier
rule gave ``bench_drain_ready_low_cycles`` 3 (rx4 at 72 bytes); the phase timing
moves these short stalls by a cycle or so.

A wider scratch sweep (not kept) ran full-load drains of 64, 72, 80, 96, 100,
128, 200, 512 and 1,500-byte PDUs, three rounds each, with seeds 1 to 5. The
new rule kept ``rx_tready`` low for at most 4 cycles at a time (72 bytes), 2 at
64 bytes and none at 1,500 bytes. A rule that allowed two waiting writers gave
up to 6 cycles and more stalls in all, and the earlier rule, run with seed 1
only, 2 cycles. The base revision kept ``rx_tready`` high throughout.

Mutants
-------

The draw put one mutant in ``bap_bank_arb`` (6, a read request stuck at 1 in
bank 6's pick, caught by test=size72) and none in the lines of the rule. A
mutant that dropped the second-writer term would give the earlier rule, which
the bench passes (2 cycles against the bound of 10), so only the arbiter's
assertions would catch it, and mutants run without assertions. The two
survivors are those of the base, which ``make formal`` proves equivalent. A
proof of the arbiter's outcome table, which fails on that arbiter, was added
later (run record "ECO revision: the take rule beyond the bench").

Seen on the way
---------------

Two effects of the first versions of the full-load phases are not traced and
are kept out of the committed phases, which take the links down before any PDU
is stored. With a 1,500-byte PDU stalled on a link (``tready`` low) when the
link fails, the next PDU of its queue, which the link's scheduler had already
taken, was sent on the failed link after the first, which the bench's order
check reports as a start after the failure. This happened on the base RTL as
well. And stored PDUs that a credit of 0 holds on a child link started on
their alternate before the ``LINK_UP`` write had returned on the bus, so the
bench's link history, which is updated when the write returns, reported them.

Not run
-------

The layout, equivalence, synthesis and sign-off of the revision were not run.
``eco/layout.tcl`` still builds the gate patch of the earlier rule, without the
second-writer term, and it reads the urgent mark from ``wr_level`` registers of
the ingress units, which the RTL has replaced by ``wr_bank_urgent`` since
2d3f615. The cell count of the new rule is therefore the arbiter mapped alone,
2 cells more for each bank than the earlier rule, about 16 over the eight banks,
against the 106 that the earlier layout added and the limit of 150. The bound of 10 cycles is
argued for a full gather buffer only. For a PDU that waits for the PDU ahead it
rests on simulation.
