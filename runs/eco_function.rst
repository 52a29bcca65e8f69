ECO revision function checks
============================

The drain-priority revision is kept as two patches, ``eco/rtl.patch`` for
``bap_bank_arb`` and ``eco/tb.patch`` for the bench. ``make eco-rtl`` applies
both to a copy of the sources in ``build/eco/src``, and ``make eco-base``
applies the bench patch alone to a copy of the base in ``build/eco/base``.
``signoff/hornbill_bap_eco.toml`` runs the function checks on either copy
(``-D tree=base`` for the second). Every run below is at 91e9e57, the base
bench at 2188fba with the same sources, all with ``-j 3`` on a shared machine,
so the times are loose. The twelve runs of the revision's bench took 32.2 s of
simulation together (test=failover 6.3 s), against 30.1 s for the base bench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - Command
     - Result
     - Figures
   * - ``signoff run signoff/hornbill_bap_eco.toml --only lock,design,bench --out build/signoff/eco-bench -j 3``
     - bench 16 of 16
     - ``bench_drain_cycles`` 476
   * - ``signoff run signoff/hornbill_bap_eco.toml -D tree=base --only lock,design,bench --out build/signoff/eco-base-bench -j 3``
     - bench 16 of 16
     - ``bench_drain_cycles`` 478
   * - ``signoff run signoff/hornbill_bap_eco.toml --only lock,design,coverage --out build/signoff/eco-coverage -j 3``
     - coverage passes
     - lines 99.73% (2,946 of 2,954), branches 99.49% (977 of 982)
   * - ``signoff run signoff/hornbill_bap_eco.toml --only lock,design,bench,mutants --out build/signoff/eco-mutants -j 3``
     - mutants pass
     - 30 of 30 over all modules, 18 of 20 in control logic
   * - ``signoff run signoff/hornbill_bap.toml --only lock,design,bench --out build/signoff/base-bench -j 3``
     - bench 16 of 16 on the base
     - no drain figure (the base bench has no drain phase)
   * - ``eco/arbiter_size.sh``
     - one arbiter mapped alone
     - 301 cells in the base, 314 in the revision

The lock check is not applicable in this worktree, because the locked files are
not beside it. The other throughput and latency figures are the same in both
revisions (``bench_port_throughput_pct`` 100, ``bench_port_throughput_72_pct``
100, ``bench_first_beat_cycles`` 13), because nothing is remapped in those runs
and the revision then behaves as the base.

Drain time
----------

test=failover ends with a drain phase. Links 0, 3 and 4 fail in one
``LINK_UP`` write with 16 stored 256-byte packets queued for each (512 beats,
as they leave), and their queues drain to links 1, 5 and 2 while all six
ingresses write 48 more 512-byte packets into the same queues. Each
``DRAIN_TIME`` must stay within its beats plus 16 cycles, the bound derived in
the design specification (section Drain time) for an idle alternate. From the
failover logs of both bench runs::

   FIGURE drain_cycles 476
   DRAIN_TIME[0] 476, DRAIN_TIME[3] 475 and DRAIN_TIME[4] 477 cycles for 512, 512 and 512 beats
   link 0's queue sent its first beat on tx1 15 cycles after its last beat on tx0 or the failure

   FIGURE drain_cycles 478
   DRAIN_TIME[0] 478, DRAIN_TIME[3] 477 and DRAIN_TIME[4] 482 cycles for 512, 512 and 512 beats
   link 0's queue sent its first beat on tx1 15 cycles after its last beat on tx0 or the failure

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measure (cycles)
     - Bound
     - Base revision
     - Drain-priority revision
   * - ``DRAIN_TIME[0]``
     - 528
     - 478
     - 476
   * - ``DRAIN_TIME[3]``
     - 528
     - 477
     - 475
   * - ``DRAIN_TIME[4]``
     - 528
     - 482
     - 477
   * - move to first beat on tx1
     - 15
     - 15
     - 15

The revision saves 2 to 5 cycles. The drain is paced by the links in both
revisions, because drain reads already lead every read cycle in the base and
the egress read buffer covers the wait for a read cycle. The revised drain time
for the operator is therefore the base's.

Arbiter outcomes
----------------

The revision's arbiter holds its outcomes in immediate assertions, checked in
every cycle of every run: at most one grant, no write in a read cycle, a drain
read ahead of the other reads of a read cycle, only drain reads in a write
cycle, an urgent writer always granted, never a read in two write cycles in a
row, and a drain read granted whenever one waits in a write cycle that is not
taken and has no urgent writer. A scratch copy of the revision with counters in the arbiter (not kept) counted
these cases on each of the eight banks over test=failover:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Cycles per bank
   * - write cycle taken by a drain read
     - 777 to 917
   * - of those, with a writer waiting
     - 186 to 236
   * - waiting drain read held back by an urgent writer
     - 0 to 9
   * - waiting drain read held back by the taken mark
     - 1 to 38
   * - drain read taking a write cycle beside other reads
     - 25 to 61
   * - drain read beside other reads in a read cycle
     - 133 to 262
   * - two drain reads in a read cycle
     - 0 to 8
   * - two drain reads in a write cycle
     - 0

Two drain reads never met on one bank in a write cycle, so that row of the
interface specification's table is checked by the assertions only if it
occurs, and no run makes it occur.

Seen failing on bad inputs: without the taken term the arbiter fails the
two-in-a-row assertion in test=failover (bank 6 at 35,847 ns), and without the
urgent term the one-grant assertion (bank 7 at 45,347 ns); with the alternate's
``tready`` at 70% the drain bound fails::

   ERROR 73259.1 ns cycle 77687: DRAIN_TIME[0] is 623 cycles, the bound for 512 beats is 528

and ``patch --fuzz=0`` exits 1 on a base arbiter whose context line was
reordered, which stops ``make eco-rtl``.

Mutants
-------

The draw gave 30 of 30 over all modules (29 failed a run, one hung test=control)
and 18 of 20 in control logic, against bars of 26 and 14. The two survivors are
those of the base, in ``bap_ingress`` (92, ``if (start)`` inverted in ingress
1's ``next_valid``, and 102, bit 1 of ingress 2's store count stuck at 0), which
``make formal`` proves equivalent (record "Mutant survivors of the whole
sign-off"). One mutant fell in ``bap_bank_arb`` (6, a read request of bank 6's
pick stuck at 1, caught by test=size72), and none in the lines that the revision
adds.

Weaknesses
----------

The bench cannot tell the revisions apart at the ports beyond a few cycles of
drain time. The revision's bench passes on the base RTL, which behaves as the
revision with its new logic stuck off, so a mutant that disables the drain
take would survive the bench. The assertions would catch it, but mutants are
run without them. The draw at this commit put no mutant in the new lines. A
proof of the arbiter's assertions, or a bench of the arbiter alone, would close
this. The proof of the arbiter's outcome table that was added later fails on
the base arbiter (run record "ECO revision: the take rule beyond the bench").

Lone 64-byte packets through a remapped queue leave up to 19 cycles after their
first beat in both revisions, against the requirement's 15 cycles for a lone
packet, because a remapped queue is never handed over at admission. The bench
prints this and does not judge it, and it is listed as open in the pending list
(``remapped_first_beat``).

The cost of the revision to the writes under full load of 72-byte packets
while a queue drains has no run.

Not run
-------

Gate simulation, the logic checks (size, equivalence, structure, crossings,
frozen), timing and layout of the revision, because its netlist and layout do
not exist yet. The configuration has no ``[files]`` and no ``[frozen]`` table
for the same reason, and no feed points for the IR check.
