RTL changes for the paths that no placement closes
==================================================

Release run ``r2`` (RTL of 923ee9f) reached global route with 6,419 failing
endpoints at the slow corner, worst -680.6 ps (`release_r2.rst`_). Its
sign-off after routing missed setup by -431.67 ps, and repair on the routed
database could not reach the paths below, because their delay is fanout and
wire that a better placement cannot remove. The global-route database was
timed again with global-route parasitics and ``report_checks -path_delay max
-slack_max 0 -group_path_count 20000 -endpoint_path_count 1``, which gives one
path for each failing endpoint. Grouped by start and end register:

.. list-table:: Failing endpoints of r2 at global route, 943 ps, slow corner
   :header-rows: 1
   :widths: 46 12 12 30

   * - Start and end
     - Endpoints
     - Worst (ps)
     - Change
   * - ``u_qmgr.rst_credit`` into the credits, their flags and the feedback entries
     - 914
     - -680.6
     - reset copies (c5a89bc)
   * - ``u_qmgr.bus_addr`` and ``bus_wdata`` into the credits and their flags
     - 441
     - -533.8
     - registered write strobes (c5a89bc)
   * - bank outputs into the egress read buffers ``u_egress*.g_word``
     - 2,481
     - -286.0
     - first read-data buffers (2059b0e)
   * - ``u_ingress5.wr_level`` into the banks' write data
     - 604
     - -399.1
     - registered urgent requests (2d3f615)
   * - ``u_qmgr.cr_nonzero`` and ``cr_multiple`` into the credits, ``qe_valid``, ``push_able`` and the schedulers
     - 136
     - -317.1
     - one credit lookup a queue (308260b)
   * - all others (ingress parsers, schedulers, ``tready`` inputs, link state)
     - 1,843
     - \-
     - none

The worst path is the credit reset. One flop drives about 1,200 flops through
six buffers whose slews reach 330 ps::

   666.3 ^ u_qmgr.rst_credit$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   941.5 v _302598_/Y (BUFx2_ASAP7_75t_SL)
  1142.4 v _302599_/Y (BUFx2_ASAP7_75t_SL)
  1508.5 v _302646_/Y (BUFx2_ASAP7_75t_SL)
  1634.6 v _302780_/Y (BUFx2_ASAP7_75t_R)
  2115.5 v u_qmgr.fb_seen_less[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
  -680.6   slack (VIOLATED)

A typical read path spends 450 ps on the wire from bank 0's channel to the
egress, then passes the egress's word select::

   925.3 ^ u_bufmgr.u_bank0.u_macro/rd_out[85] (fakeram_256x128)
  1046.1 ^ wire8429/Y (BUFx16f_ASAP7_75t_R)
  1497.0 ^ _213695_/Y (AO221x1_ASAP7_75t_R)
  1607.7 ^ _213698_/Y (OA21x2_ASAP7_75t_R)
  1636.2 ^ u_egress1.g_word[7].word[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -286.0   slack (VIOLATED)

Changes
-------

Each change is its own commit and passed the bench before the next.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Commit
     - Change
     - Seen at the ports
   * - c5a89bc
     - The credit reset has a copy for each link's feedback entry and one for
       each eight channels of a link (15 flops, kept apart in synthesis). Each
       ``CREDIT`` write strobe (96) and a copy of the written value for each
       link are registered from the request beside the bus capture.
     - nothing; a write takes effect in the same cycle
   * - 2059b0e
     - Read data crosses the bank mux in the access cycle into a first
       read-data buffer for each egress, 128 bits on a clock gate of its own
       in the buffer manager. The egress read buffer takes it a cycle later.
     - the first beat of a lone packet leaves one cycle later, 14 cycles after
       its first beat is accepted, within the limit of 15
   * - 2d3f615
     - Each ingress registers its urgent write request for each bank a cycle
       ahead, from its next gather level, and the buffer manager gives each
       bank arbiter a level of all ones or 0. ``bap_bank_arb`` is unchanged.
     - nothing; every grant is the same
   * - 308260b
     - One credit lookup a queue, aimed by the remap flag, as in the size
       study (`size_study.rst`_). Of its three reductions only this one is
       called for by the report. No failing path runs through the egress
       word select's pointer decode or the feedthrough stages.
     - nothing

Changes c5a89bc, 2d3f615 and 308260b are meant to leave every cycle as it was.
To check this, the bench was built from 2af667b and from 2af667b with those
three changes but without 2059b0e, both with the bench of 2d3f615 and with the
mutations of the next section compiled in and switched off. The twelve bench
runs of each were compared, and every log, with its cycle stamps, figures and
notes, was the same.

Results
-------

.. list-table:: Bench, coverage, mutants and synthesis
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Before (2af667b and r2)
     - After (7483012)
   * - bench, 16 runs
     - 16 passed, first beat 13 cycles, throughput 100% at 64 and 72 bytes
     - 16 passed, first beat 14 cycles, throughput 100% at 64 and 72 bytes
   * - coverage, lines and branches
     - 99.73% and 99.49% (2ccd435)
     - 99.73% (2,963 of 2,971) and 99.49% (981 of 986)
   * - mutants, all and control draws
     - 29 of 30 and 18 of 20 on the RTL of 923ee9f, whose survivor 12 the
       reuse rounds of test=incast then killed (45c2744)
     - 28 of 30 and 18 of 20 (27 of 30 at 2d3f615, see below)
   * - synthesis, ``flow/run.sh synth``
     - 207,745 cells, 183,930 logic cells (r2)
     - 205,051 cells, 39,904 um2 with the macros, 35,520 flops, 128 clock
       gates; 182,083 logic cells (size check passes)

Commands: ``signoff run signoff/hornbill_bap.toml --only lock,design,bench
--out build/signoff/b1 -j 3`` after each change;
``signoff run signoff/hornbill_bap.toml --only
lock,design,bench,coverage,mutants --out build/signoff/full-fn -j 3`` after
the first three changes (24 min) and again at the end;
``TMPDIR=/tmp RUN=base FLOW_THREADS=3 flow/run.sh synth`` on 308260b (10 min,
4.5 GB) and ``signoff run signoff/hornbill_bap.toml --only size --out
build/signoff/size -j 3``. Coverage and mutants in the table are from the
closing run at 7483012.

Mutants
~~~~~~~

After the first three changes the mutants run caught 27 of 30 and 18 of 20.
The survivors of the control draw are 92 and 102, which the ingress proofs
cover (`mutant_survivors.rst`_). Three mutants of the other draw that the
bench caught on 2af667b survived:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Mutation
     - State
   * - 1
     - ``rtl/bap_egress_sched.sv`` line 857, scheduler 5's ``ctx_drain`` held
       at 0 outside reset, so link 5 marks no drain read
     - open
   * - 12
     - ``rtl/bap_sram_bank.sv`` line 10, bank 4's write enable stuck at 1
     - open
   * - 18
     - ``rtl/bap_ingress.sv`` line 534, ingress 0's ``closing_word`` ignores
       ``closing_word_done``
     - killed by test=tables (7483012)

Each was applied by hand to scratch copies of the RTL, with the bench built by
the sign-off's own Verilator command. All three fail on 2af667b, on c5a89bc
and on c5a89bc with the change of 2d3f615, each at the same cycle, and pass on
2d3f615, which also holds 2059b0e. The cycle that the first read-data buffer
adds moves the bench's timing-dependent scenarios:

- Mutant 18 corrupts ingress 0's word count and write request only when a
  refused PDU's answer arrives after its last word was granted and before its
  last link entry, while the next PDU's word waits. test=tables now sends 900
  rounds of back-to-back short PDUs instead of 300, and the mutant fails at
  cycle 58451 (tx1 sent a packet that no ingress offered).
- Mutant 12 shows only when a word of bank 4 is read twice after one write,
  which the reuse rounds of test=incast arrange for aborted heads. A trace of
  the double reads in a scratch copy found them in banks 0, 1, 2, 3, 5, 6 and
  7 and never in bank 4, also with 8 and 12 rounds. The bank pointers of
  links 1 to 3 at that point depend on every earlier phase of the run, and
  the trace does not show why bank 4 is never reached. A test that sets the
  pointers, for example after a core reset, is still to be written.
- Mutant 1 removes the drain mark of link 5. In test=failover's drain_race
  the stored packets on tx5 now wait 8 cycles to start against 1 without the
  mutant, which the bench reports and does not judge (signoff/pending, row
  egress_tvalid_gaps). No pause falls inside the remapped packet, which is
  what the bench judges. Longer stored
  packets and a second pass with other offsets, tried in a scratch copy, did
  not bring a pause inside the packet.

The run at 7483012 caught 28 of 30 and 18 of 20 (25 min). Mutant 18 is
caught by test=tables, and 1 and 12 survive with 92 and 102.

What was not run
----------------

No placement, clock tree or route was run on the new netlist, so none of the
paths above has been timed since the changes. Gate simulation, equivalence,
the crossings check and the rest of sign-off were not run. Of the ingress
proofs, ``store`` (1 s) and ``cover`` (13 s) were run after the port rename of
2d3f615 and pass; ``next`` was not run. The gaps sweep of seeds 1 to 600 behind
the pending row egress_tvalid_gaps was not run again, so its counts are those
of 2ccd435.

.. _release_r2.rst: release_r2.rst
.. _size_study.rst: size_study.rst
.. _mutant_survivors.rst: mutant_survivors.rst
