Parking register of the schedulers
==================================

Two faults of the parking register in ``rtl/bap_egress_sched.sv`` were found
while closing mutant survivor 20 (`mutant_survivors.rst`_, section Parking over
an unstarted packet). The scheduler is one module for all six links, and
neither fault depends on ``LINK``. Both are mended here, each with a test that
fails on the RTL before the mend.

Causes
------

A packet's last word can be asked for before its link entry shows it to be the
last, because a cell's first word needs no entry and a packet still being
written is read up to the words its ingress has written. The term of
``word_readable`` that holds back an unstarted packet's last word while the
register is taken acts only when the request is raised. When the entry
arrived between the request and its grant, the grant was taken as the grant of
the last word (``grant_last``), and the packet left slot 0 a cycle later
through ``done_pending``, which never looked at the register. A parked packet
that had not started was overwritten. Its cell and descriptor leaked, and the
next start was credited to the packet parked after it.

A packet read in full before its last link entry arrives leaves slot 0 in the
cycle that the entry arrives. When that cycle was also the flush of a failed
link, the flush marked slot 0 for its queue and the packet took the register
without the mark, since ``park_return`` was set only for a packet already
parked. The egress drops its list at the flush. A second flush a few cycles
later marks an unstarted parked packet, so the packet is lost only when the
link comes back before that, and a later start then frees its cell and
descriptor unsent.

Mend
----

``grant_last`` now also needs the head started or the register free, the
condition that the path through ``packet_read`` already had. Otherwise the
grant counts as a plain word, offset and word count step past the last word,
and the packet leaves through ``packet_read`` once the register is free. A
packet that parks sets ``park_return`` to ``flush_now``, so one that parks in
the flush cycle is given back as the parked packet, last, as the design
specification orders. The added term comes from two flops and reaches only the
grant side of the read request registers, not the grant itself. The design
specification (sections Scheduling and egress, Link failure) states both
rules.

Tests
-----

test=short_incast, a listed miss until now, runs inside the sign-off's run
test=incast. It stopped at the scheduler's own assertion (line 1567 before the
mend, ``leave_unstarted`` with ``park_valid``) on seeds 1 to 6.

test=flush_park runs inside test=failover. Four ingresses send one-word PDUs
to links 3 to 5 to keep the link RAM busy, and a one-word PDU from rx2 to tx0
waits before its last beat until tx0 has committed it. A BH RLF indication on
rx0 fails link 0 0 to 4 cycles after that beat, and a recovery indication 5 to
10 cycles later brings it back, 30 rounds in all. The bench reads only the
ports. The test depends on the cycle timing of the present RTL, and a copy with
a report in the scheduler saw the packet park in the flush cycle in three of
the 30 rounds. A change of the read or link RAM timing can move those rounds
without the test noticing.

``formal/park.sby`` runs scheduler 2 and egress 2 from reset with free inputs
(the assumptions are listed in `mutant_survivors.rst`_). Task ``park_over`` now
asserts the scheduler's own rule, that a packet parks only while the register
is free. Task ``flush_park`` asserts that after a flush an unstarted parked
packet is marked for its queue, in place of the earlier rule that nothing
parks in the flush cycle, which the mend no longer keeps. Both are bounded
checks of 40 cycles, not proofs. Task ``park_cover`` reaches a last word
granted while the register is taken and that packet parking later, and a
packet that parks in the flush cycle and its give-back, in 8 to 10 steps.
``formal/run.sh`` runs the three tasks by default. Scratch copies with
``LINK`` set to 0 and to 5 gave the same results as link 2 before and after
the mend.

.. list-table:: Before and after the mend
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - RTL of 0952750
     - first mend alone
     - both mends
   * - test=incast (short_incast inside), seed 1
     - stops at the assertion, 100.8 us
     - pass
     - pass
   * - test=failover (flush_park inside), seed 1
     - 2 packets lost
     - 2 packets lost
     - pass
   * - ``park_over``, depth 40
     - fail at step 10
     - pass
     - pass
   * - ``flush_park``, depth 40
     - fail at step 9
     - fail at step 9
     - pass

The second mend alone passes test=failover and fails test=incast at the same
assertion, and fails ``park_over`` at step 10. Standalone, test=short_incast
passes seeds 1 to 12 and test=flush_park seeds 1 to 6 on the mended RTL. On
the RTL of 0952750 test=flush_park loses the packets of the rounds with a
failure 3 cycles after the last beat and a recovery 5 cycles later, and 2
and 6::

   ERROR 6685.4 ns cycle 7089: flush and park, failure 3 cycles after the last beat, recovery 5 later: traffic did not drain in 5000 cycles (1 required packets missing)
     missing: packet 324 rx2 ch1 rid 10011 len 19 q0, accepted at cycle 2075, normal tx0

Short PDUs on one egress
------------------------

A scratch run of test=short_incast with PDUs of 4 to 8 bytes had shown packets
of the wrong length on tx2. It is neither fault. The bench names a packet at the
sink by a serial in its first four payload bytes, and one with fewer payload
bytes, a PDU of 4 to 6 bytes, is matched with the next such packet expected on
its egress, in the order their first beats were accepted at any ingress. With
five ingresses into tx2 and packets dropped at admission, that order is not
the order on tx2, which the design keeps only for each queue. PDUs of 4 to 6
bytes fail at once, and PDUs of 7 and 8 bytes pass. A scratch bench that
matches such a packet by its bytes and channel instead found every short packet
on tx2 among those expected, on the RTL before and after the mend, and the
totals of lost and counted drops equal (1,266 for PDUs of 4 to 6 bytes, 1,585
for 4 to 8). Only the split of drops between ingresses differed, because a
one-byte payload leaves packets of different ingresses alike. The committed
bench sends PDUs of fewer than 7 bytes only from one ingress at a time, so no
test is changed and no miss is listed.

Runs
----

.. list-table:: Runs on the mended RTL
   :header-rows: 1
   :widths: 50 30 20

   * - Command
     - Result
     - Time
   * - ``signoff run signoff/hornbill_bap.toml --only lock,design,bench -j 2``
     - bench 16 of 16, the twelve runs 64 s in all (61 s before)
     - 131 s
   * - ``tb/seed_sweep.sh short_incast 1 12 2``
     - 12 of 12
     - 115 s with the build
   * - ``tb/seed_sweep.sh flush_park 1 6 2``
     - 6 of 6
     - 101 s with the build
   * - ``make formal``
     - all eight tasks pass, ``park_over`` and ``flush_park`` at depth 40
     - 8.6 min (``next`` 475 s)
   * - ``tb/listed_misses.sh 1``
     - the nine listed seeds still fail, short_incast 1 removed from the list
     - a few minutes
   * - ``make eco-rtl``
     - the three patches apply with ``--fuzz=0``
     - seconds
   * - ``make eco-bench JOBS=2``
     - bench 16 of 16, ``bench_drain_cycles`` 438, ``bench_drain_ready_low_cycles`` 2, as before
     - the runs 60 s in all
   * - ``make eco-formal``
     - take_even, take_odd and take_cover pass
     - 3 s
   * - ``signoff run signoff/hornbill_bap.toml --only lock,design,coverage -j 2``
     - 99.69% of lines, 99.44% of branches, as at b93c4ff
     - 147 s

The sign-off allows at most twelve bench runs, so the two tests join the runs
test=incast (9.2 s to 12.4 s) and test=failover (14.0 s to 14.6 s) and keep
their own names for seed sweeps. ``eco/formal.patch`` no longer applied at
0952750, whose change of ``formal/run.sh`` had moved its context, and its hunk
for that file is written again as before, by ``diff -u`` with ``--label``. The
mutant check and layout were not run. Neither the added term of ``grant_last``
nor the load of ``park_return`` has been through synthesis or timing.

.. _mutant_survivors.rst: mutant_survivors.rst
