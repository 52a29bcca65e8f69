Egress tvalid gap bounds
========================

The interface specification used to say that ``tx{k}_tvalid`` stays high, while
``tready`` is high, as long as complete packets wait for the link. The frozen
RTL misses that in three cases: inside a packet that has just become complete,
between a cut-through packet and the stored packet behind it, and when several
egresses start stored packets together. Instead of a change to the RTL, the
interface specification now gives the bounds that the design keeps (section
"Gaps in tvalid", commit 04fb4c7), and the testbench judges them on every run
(bba4c4f). The RTL is unchanged.

Bounds
------

E is the cycle in which a packet's last beat is accepted on its ingress. A gap
is a run of cycles with ``tvalid`` low, counted whatever ``tready`` does.

.. list-table::
   :header-rows: 1

   * - Case
     - Bound (cycles)
     - Longest seen
     - Run
   * - inside a packet, a gap that ends after E + 70
     - 20
     - 10
     - failover seed 165
   * - inside a packet, a longer gap
     - ends by E + 70
     - longest gap 17 (failover seed 76); the longest gap of a run ended at
       most E + 35 (failover seed 15)
     - failover seeds 1 to 200
   * - between packets, the second one stored and able to start
     - 23
     - 14
     - failover seed 26

The bounds add up terms of the bank schedule, the gather buffer and the link
entry read, each with its reason, in the interface specification. Five of the
terms were measured inside the design by ``tb/gap_terms.sv``, a probe that only
``tb/seed_sweep.sh --terms`` builds beside the bench (commit 003a4e9).

.. list-table::
   :header-rows: 1

   * - Term
     - Derived
     - Longest seen
     - Run
   * - wait of an urgent read
     - 21
     - 16, with drain reads of one remapped link
     - failover seed 20
   * - wait of a bank write
     - 21 (the first after the last beat)
     - 11
     - failover seed 36, gaps seed 13
   * - wait of a link entry read or write
     - 5
     - 5
     - gaps seed 81, failover seed 5
   * - last beat to the end of the packet on its ingress
     - 44
     - 28
     - failover seed 71
   * - the same, when a cell request waited in between
     - not bounded
     - 68
     - incast seed 8

The urgent read wait shows why each other egress is counted twice. In failover
seed 20 from cycle 47596, tx4 waited 16 cycles for bank 7. The drain read of
tx5 went first, then tx0, tx1 and tx3, then tx5's next drain read, which moved
the shared pointer past tx4, and then tx0 and tx1 again. tx0 asked for bank 7
again in the cycle after its grant, which only a packet boundary allows, since
the words of one packet go to banks in turn. The count of two is an argument,
not a proof, and a drain egress that crosses a packet boundary on the same bank
can break it.

The 68 cycles of test=incast come from a started packet whose last words waited
for a freed cell with the pool empty. The specification's end bound assumes
that the ingress holds a cell for every word by E. test=incast is judged all the
same and has no miss, because its egresses send those packets after they are
complete.

Runs
----

Every seed ran with the bench of bba4c4f, three at a time::

   tb/seed_sweep.sh TEST FIRST LAST 3
   tb/seed_sweep.sh --terms TEST FIRST LAST 3

.. list-table::
   :header-rows: 1

   * - Test
     - Seeds
     - Passed
     - Gaps judged inside, between
     - Misses of the bounds
   * - gaps
     - 1 to 600
     - 599
     - 126,469, 122,563
     - 0
   * - failover (drain_race included)
     - 1 to 200
     - 199
     - 340,246, 119,318
     - 0
   * - incast
     - 1 to 100
     - 100
     - 655, 21,600
     - 0
   * - workload
     - 1 to 100
     - 100
     - 1,100, 0
     - 0
   * - latency, size72, credit, local, resets, control, tables
     - 1 to 30 each
     - 210
     - 25,889, 1,620
     - 0

No seed broke a bound. The twelve runs of ``design.json`` pass with the
check (``signoff run signoff/hornbill_bap.toml --only lock,design,bench --out
build/signoff/tv -j 3``: bench 16 of 16, 66 s with the build). Between-packet
gaps are judged only where the second packet was complete and can start at
once, so none are judged in test=workload, whose packets all leave by
cut-through, nor in latency, size72, credit, resets, control and tables, where
no such packet waits behind another.

Failures
--------

Two seeds fail, and both are listed in ``tests/cases/listed_misses.txt``.
``tb/listed_misses.sh`` runs them and fails once a listed seed passes.

gaps seed 110 fails the cut-through phase's own rule, which allows no gap at
all once a packet's last beat is 30 cycles in::

   ERROR 2832.3 ns cycle 3003: tvalid gaps: tx0 left tvalid low in 3 cycles (3 inside a stored packet, 0 between packets) with tready high and stored packets for it
   ERROR 2832.3 ns cycle 3003: tvalid gaps: tx3 left tvalid low in 1 cycles (1 inside a stored packet, 0 between packets) with tready high and stored packets for it

Those gaps lie within the bounds. The rule is stricter than the specification
now is, and it stays in the test as it was written.

failover seed 149 fails in the double-failure phase, on a rule that has nothing
to do with gaps::

   ERROR 6407.2 ns cycle 6795: packet 30 rx2 ch1 rid 10011 len 275 q0 first shown on tx1 at cycle 6794 (accepted at 6658); allowed: tx0 while up, tx1 while tx0 is down; tx1 was down throughout cycles 6754 to 6794

It fails in the same way on 2af667b, the bench before the gap check, so it is
older than this work. Whether the design started the packet after link 1 went
down, or the bench's window of 40 cycles between an internal start and the
first beat is too short, is not known.

Check seen failing
------------------

With a bound set one cycle under the longest gap of failover seed 1 (6 cycles
between, 3 inside after completion), the run fails, and at the bound it passes::

   +test=failover +gap_next=5: BENCH FAIL tx0 tvalid low for 6 cycles before packet 1787 ... (bound 5 cycles) (3 errors)
   +test=failover +gap_read=2: BENCH FAIL tx0 tvalid low for 3 cycles inside packet 1527 ... (bounds 2 cycles, or until 70 cycles after the last beat) (2 errors)
   +test=failover +gap_next=6 +gap_read=3: BENCH PASS

A bound can be set tighter by plusarg, never looser. A copy of the RTL whose
``bap_egress`` holds tx3's beats for 32 of every 128 cycles fails as well:
gaps seed 1 with 18 misses (``tx3 tvalid low for 32 cycles inside packet 128
... up to 104 cycles after its last beat entered``) and failover seed 1 with 40,
among them ``tx3 tvalid low for 32 cycles before packet 1177 ... (bound 23
cycles)``.

Not run
-------

Coverage and mutants were not run, because the RTL is unchanged and the bench
only judges more. No gate-level run was made. No bound is derived, and none is
judged, while two or more links are down, which leaves out the double-failure
phase of test=failover. The count of two turns per egress or ingress is not
proved, and a model or a formal proof of the arbiters' wait would close it. The
drain_race phase still prints its pause counts against the old rule of no gap
and judges only the remapped packet.
