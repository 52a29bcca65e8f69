Logic cells by unit and reductions toward the size limit
========================================================

The size check of sign-off allows 150,000 logic cells at synthesis, buffers and
ties aside (1.5 times the 100,000 planned). The RTL of 54e9af3 at
``NUM_QUEUES`` = 24 gives 184,305, so 34,305 cells must go without cutting a
function of the specification or its throughput and latency targets. Every
figure below comes from the flow's own synthesis settings (``flow/run.sh
synth``, slow corner, LVT, RVT and SLVT, DFFHQx4 barred) and counts logic cells
without buffers and ties, as the check does.

Where the cells are
-------------------

A synthesis with every module kept (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``, otherwise the flow's settings) of 54e9af3 gives
193,391 logic cells, 5% more than the flat netlist, because no logic is shared
across module boundaries.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Logic cells
     - Registers
     - Area (um2)
   * - ``bap_qmgr``
     - 1
     - 59,478
     - 6,574
     - 7,977
   * - ``bap_ingress``
     - 6
     - 42,857
     - 12,628
     - 7,214
   * - ``bap_egress``
     - 6
     - 34,430
     - 8,414
     - 5,039
   * - ``bap_egress_sched``
     - 6
     - 33,399
     - 3,609
     - 4,288
   * - ``bap_bufmgr`` without its arbiters
     - 1
     - 15,968
     - 2,049
     - 2,373
   * - ``bap_bank_arb``
     - 8
     - 2,918
     - 136
     - 357
   * - ``bap_ft_pipe``
     - 1
     - 2,052
     - 1,026
     - 344
   * - ``bap_lookup``
     - 1
     - 1,397
     - 152
     - 191
   * - ``bap_ahb`` with its synchronizers
     - 1
     - 666
     - 187
     - 111
   * - clock gates, reset synchronizer, top and wrappers
     -
     - 256
     - 25
     - 47

The largest registers of the flat netlist are the storage that the plan sizes:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
   * - gather slots, ``u_ingress*.g_slot.word`` (9 words of 128 bits a link)
     - 6,912
   * - read buffers, ``u_egress*.g_word.word`` (8 words a link)
     - 6,144
   * - owned-cell bitmaps, ``u_bufmgr.g_owned.cells``
     - 1,536
   * - credits, ``u_qmgr.credit`` (3 child links, 32 channels, 12 bits)
     - 1,152
   * - feedthrough stages, ``u_ft``
     - 1,026
   * - bank request words, ``u_ingress*.wr_data``
     - 768
   * - event counters ``u_qmgr.counter`` and head routing IDs ``u_qmgr.head_rid``
     - 480 each

The queue manager holds a fifth of the registers but nearly a third of the
logic. Four syntheses of ``bap_qmgr`` alone (``NUM_QUEUES`` 24, 57,962 logic
cells as it stands) show where, each with one part cut out:

.. list-table::
   :header-rows: 1

   * - Part cut out
     - Logic cells
     - Difference
   * - the 48 lookups of the credit flags (two for each queue)
     - 50,478
     - -7,484
   * - the credit updates, and with them the lookups, the credit read and 1,431 flops
     - 37,843
     - -20,119
   * - the register read data, and 878 flops that only it reads
     - 50,576
     - -7,386
   * - the 30 saturating event counters, left as shift registers
     - 56,066
     - -1,896

The kit's only scan-compatible flop, DFFHQNx1, has an inverted output, so the
mapper adds an inverter wherever it cannot fold the inversion into the logic
behind the flop. In the flat netlist of 54e9af3, 9,472 of the 14,291 inverters
are driven by flops: 2,856 on the egress read buffers, 1,024 on the
feedthrough stages and 1,468 in the queue manager. The gather slots, which are
read through an and-or with a one-hot select, have none.

Candidates
----------

Storage stays as the plan sizes it (gather buffers, read buffers, packet
slots, credits and counters), and no unit, port or macro changes. The gains are
from the flat synthesis where a change was made, and otherwise estimates from
the module syntheses above.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Change
     - Logic cells
     - Risk
     - Effort and state
   * - Egress read buffer read through an and-or with a one-hot select
     - -7,981
     - none to function; the select is a flop, and an and-or is no deeper than the select tree
     - small; done (``bap_egress``)
   * - One credit lookup a queue, aimed by the remap flag
     - -3,001
     - none to function (the other lookup's result was never used); one more select level beside the link-state logic
     - small; done (``bap_qmgr``)
   * - Credit updates rebuilt: one decrement a link on the spent channel, the
       register write and the feedback merged into one set value a link
     - -4,000 to -6,000 (estimate)
     - the spent channel's credit is read through a 32-way select before the decrement, on a path from the schedulers
     - medium; the shared decrement alone is written (not committed), neither synthesized nor run on the bench
   * - Feedthrough stage 2 held inverted, so neither stage needs an inverter
     - -935
     - none to function; rests on the mapper keeping the inversion on the flop
     - small; done (``bap_ft_pipe``)
   * - Register read of the queue manager with fewer and-or planes: the event
       counters, drain times and scalar registers merged behind one registered
       select, as the tables are
     - -1,500 to -2,500 (estimate)
     - read latency stays one cycle; the AHB crossing waits on it
     - medium
   * - Routing ID storage of link 5 (no header), kept alive by kept nets in
       the egress and scheduler
     - about -500 (160 flops)
     - none
     - small
   * - Egress output data held inverted (``tx{k}_tdata``)
     - about -380
     - as for the feedthrough
     - small
   * - Owned-cell bitmaps replaced by a walk of the aborted packet's cell links
     - about -4,000 (estimate)
     - cells of an aborted packet return over many cycles, which changes ``FREE_CELLS`` and admission after an abort; needs the link RAM's read port
     - large; a change of the specification
   * - Read crossbar: each bank pair muxed by phase first, then a 4-way select
     - about -700
     - one more level on the SRAM read path, the tightest budget of the block
     - small; not advised

Three are committed, each with its own figure, and take 11,917 cells off.
With the estimates of the remaining rows, short of the owned-cell walk and the
crossbar, the total comes to about 18,000 to 21,000, which leaves the block
near 165,000, still above the limit.
The rest must come from the schedulers and ingress units (76,000 cells between
them with 16,000 registers), where no single part dominates: the kept nets that
hold both outcomes of a late grant, the 11-bit word compares of each packet slot
and the realignment and feedback parsing of each ingress. Each needs its own
study with placed timing, since several of those structures were added to meet
943 ps.

Results
-------

The three changes were kept on the branch ``size-study`` and not merged,
since coverage, equivalence and placed timing had not been run on them. The
branch lived in a worktree on a machine that was later replaced, and its
commits are lost, so the changes must be written again from this record.
A mutants run on the branch (acc317d, ``--only lock,design,bench,mutants``)
caught 29 of 30 and 18 of 20, the figures of its base 54e9af3, whose bench
does not yet have the drain rounds of test=failover that main gained in
2c4b67f.

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - All cells
     - Registers
   * - 54e9af3, as on main
     - 184,305
     - 208,214
     - 34,579
   * - a280d27, one credit lookup a queue
     - 181,304
     - 204,354
     - 34,579
   * - 7cb2d5d, one-hot read of the egress read buffer
     - 173,323
     - 195,999
     - 34,609
   * - 380f6d4, feedthrough stage 2 inverted
     - 172,388
     - 195,394
     - 34,609

Each row is ``signoff run signoff/hornbill_bap.toml --only size`` on a
``flow/run.sh synth`` of that commit (4 threads, 10 min, 4.5 GB), and the size
check still fails on each. After the three changes it reads::

   fail cells: 1.7239e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Lock, design and bench pass after each change, 16 of 16 runs, with a port
throughput of 100% at 64 and 72 bytes and the first beat of a lone packet 13
cycles after it enters.

What was not checked
--------------------

No placement or timing was run on any of the changes, so their effect on setup at
943 ps is not measured. Coverage, gate simulation and equivalence were not run. A sequential equivalence run in Yosys (``equiv_simple``
and ``equiv_induct``) of the queue manager before and after the credit lookup
change proved 10,582 of 10,606 points and left 24 undecided, as the run
stopped on the descriptor macro, which has no model there. The hierarchical synthesis and the
module syntheses used the flow's settings from a copy of ``flow/config.mk`` in
the build folder and are not part of the flow.
