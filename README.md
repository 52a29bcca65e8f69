# Hornbill-BAP

Hornbill-BAP is the backhaul adaptation protocol (BAP) router of a 5G relay-node
SoC. It forwards BAP data PDUs among six 64-bit AXI4-Stream links (two parent
links, three child links and the local F1-U) through a 32 KB cell buffer in
eight SRAM banks, keeps egress queues with credit-based flow control and
link-failure remap, and carries the 512-bit cache link of its two neighbours
from north to south through two register stages. Control is AHB-Lite on its own
clock. The block is closed flat on ASAP7 at 1.06 GHz.

![Routed layout of release run r7](runs/r7_routed.png)

The picture is the detail-routed database of release run `r7` (RTL of
b93c4ff, before its routed repair; macros in blue, cell density in grey, no
congested gcell).

## Status

Neither revision is signed off. The newest release run with a verdict is
still `r2` (runs/release_r2.rst), whose verdict was SIGNOFF FAIL on slack,
slew, capacitance and clock port skew and slew. Its rows in signoff/pending
keep its figures until a newer release run ends.

The RTL has since been changed as one change set for both revisions (merged
at 9d48ea7, with a timing change at 03d457d, a mend of the egress start at
b93c4ff, a mend of the schedulers' parking register at fa16440 and a mend of
the remapped queues' precedence at 71e1d1a), to mend
function faults seen at the ports:

- The BH RLF control PDU types follow 3GPP TS 38.340: 0011 is the indication,
  0101 the recovery, and 0100 (detection) is ignored.
- A core reset of one cycle puts every core unit in reset together, because
  the reset synchronizer holds its output for at least two cycles.
- The cells that an egress frees are held back for the claimed packet that
  it reads, and a child link's packet still being written is claimed only
  after its credit check. Neither two claimed packets on one egress nor a
  packet sent back to its own child link can then stop an ingress and the
  feedback behind it.
- Each scheduler prepares two packets ahead of the one being read, so stored
  64-byte packets keep one beat a cycle with the writers in step and in an
  incast.
- A complete packet of a remapped queue starts on its alternate link only once
  its second word is sure to follow the first in time, so it keeps one beat a
  cycle also while other egresses read link entries (b93c4ff). The bench
  judges this in every test.
- A packet is started once its first beat is presented. A failed link's
  scheduler gives back every packet that has not started, and these leave on
  the alternate link in queue order.
- A lone PDU of any size presents its first beat within 15 cycles.
- A feedback PDU that waits begins only when the output register loads, so a
  stall gives one PDU after it.
- A scheduler's parking register takes a packet only while it is free, so a
  packet whose last word is granted while it holds an unstarted packet waits
  in slot 0, and a packet that parks in the cycle of a link-failure flush is
  given back with the others (fa16440, runs/scheduler_parking.rst). Before,
  the first case lost a cell and a descriptor and credited later starts to
  the wrong packet, and the second lost the packet.
- A remapped queue is not offered for two cycles while its next head is read
  back after a dequeue or a give-back. The queue manager then tells the
  schedulers to take no normal queue, so the alternate link sends every
  packet of its remapped queues before any of its own (71e1d1a,
  test=remapped_ahead inside test=failover).
- The register crossing's address, data and direction registers load only
  with their qualifier and take no reset. A read met by a core reset returns
  ERROR or the register's value, and a write met by a fabric reset is
  performed as issued or not at all.

Each mend has a bench test that fails on the RTL before it (the merge
commits give the failures), and `tb/ahb_reset.sh` tests the AHB slave alone
with wire delays inside the crossing bound. The drain-priority patches apply
to the changed RTL, and the proof patch was made again for the new formal
tasks. On main at ceec71b, whose RTL is that of 949e39f, the sign-off bench
passes 16 of 16 at `NUM_QUEUES` 24 and, in a scratch copy, at 40, and so does
the drain-priority revision's bench. Coverage is 99.69% of lines and 99.44% of
branches, `make formal` passes its eight tasks and `make eco-formal` its
three, and the mutant check passes its bars: 29 of 30, with survivor 20, and
18 of 20, with survivors 92 and 95 (2,488 s at `-j 2` beside a detailed
route). Every seed in tests/cases/listed_misses.txt still fails as listed.

No layout of main's RTL (949e39f, unchanged since) is finished. The last
finished layout, through GDS and sign-off, is `r2`'s, of dde51c3 (RTL of
923ee9f), and it holds none of these mends. The last clean detailed route is
`r7`'s, of b93c4ff, which lacks the mends of fa16440, 71e1d1a and 2f24282 and
whose build folder is lost. Release run `r10` lays out main's RTL and has
reached the repair after global route.

Layout of the change set:

- Release run `r6` (runs/release_r6.rst), `make signoff` from a clean clone
  of 03d457d, the change set without the egress start mend, is the first run
  of the present flow whose detailed route ended clean: no violation and no
  antenna violation after its ninth iteration (3 h 36 min at 12 threads,
  peak 45.0 GB). The cluster over banks 1 and 2 that stopped `r4` did not
  form. Its setup read -2.45 ps after the repair on the placed database,
  -35.38 ps at global route and -13.86 ps (hold +5.13 ps) after the repair
  there. On the extracted parasitics of its detailed route it read -142.51 ps
  (TNS -25.59 ns), hold -11.11 ps and 699 pins over the slew limit before the
  repair on the routed database, and +4.47 ps, hold +5.01 ps and 326 pins
  over the slew limit after it, before the changed nets were routed again.
  The route of that repair then stopped three times on DRT-1231 and the stage
  failed, so `r6` has no final database or sign-off.
- Release run `r7` is `make signoff` of main (RTL of b93c4ff), at four
  threads a stage and 12 for the detailed routes. Its setup reads -33.89 ps
  after the repair on the placed database, on a single endpoint (scheduler
  3's `rd_urgent` from its own `rd_bank`), and its placement is at 53.73%
  utilization. At global route it reads -46.32 ps and hold -6.57 ps, and
  -6.27 ps and hold +5.12 ps after the repair there. Its detailed route ended
  with no violation and no antenna violation after its tenth iteration
  (3 h 39 min at 12 threads, peak 45.7 GB). On the extraction of that route
  it reads -153.96 ps (TNS -26.46 ns), hold -14.65 ps and 695 pins over the
  slew limit, and -0.75 ps, hold +5.03 ps and none over the slew limit after
  the routed repair, with the changed nets on the placement estimate. The
  route of that repair passed the iteration in which `r6`'s had stopped, and
  was at 368 violations after its sixth iteration at landing, all over
  banks 1 and 2 and most of them M6 shorts (runs/release_r7.rst). Its
  build folder was lost with its machine.
- Release run `r8` (runs/release_r8.rst) lays out the same RTL again from an
  empty build folder, at eight threads a stage and 12 for the detailed route.
  Every stage through the clock tree repeats `r7`'s figures. At global route
  it reads -71.94 ps and hold -7.44 ps with no overflow, and -5.45 ps and hold
  +2.21 ps after the repair there. Its detailed route had 93 violations after
  its fifth iteration (41 in `r7`) and was in its sixth at landing.
- Release run `r9` (runs/release_r9.rst) lays out the RTL of 7214d0e, which
  has the precedence mend but not the first-beat mend, from an empty build
  folder. It reads +0.12 ps after the repair on the placed database, -51.11 ps
  and hold -3.48 ps at global route with no overflow, and -8.96 ps and hold
  -1.03 ps after the repair there. Its detailed route left 125,796 violations
  after iteration 0 and was stopped in iteration 1, so that `r10` could use
  the machine.
- Release run `r10` (runs/release_r10.rst) lays out main's RTL (949e39f)
  from an empty build folder at four threads a stage. It reads -0.80 ps
  after the repair on the placed database and -39.84 ps, hold +1.27 ps after
  the clock tree (2,754 hold buffers). At global route it reads -51.70 ps and
  hold -3.25 ps with no overflow, and -18.56 ps (TNS -0.07 ns) and hold
  +1.76 ps after the repair there, with 2,556 nets routed again. Its build
  folder holds every stage through that repair, and its detailed route has
  not started.
- The drain-priority revision's gate patch on `r6`'s repaired global routes
  (run `eco6`) reads -472.11 ps against -13.86 ps for the base, so its setup
  stays open after three attempts (below). The equivalence with the patched
  RTL passes there, after the check learned to pair a register that
  synthesis named differently after merging two equal ones.

The flow changes since `r2`, each with its trial record:

- The global router assigns layers by resistance, which took `r2`'s tree
  at global route from -680.65 ps to -56.92 ps
  (runs/trials_correlation.rst).
- Four timing changes to the RTL after the freeze (runs/rtl_timing.rst,
  review row CR-10).
- Each clock gate is cloned for every 12 of its loads as an ICGx3, and the
  tree is built on the root nets only. Registers that the tree builder left
  on branch nets move to a leaf, and each scan chain is reordered by clock
  leaf (runs/run_n1.rst, runs/run_t1.rst).
- The repair after global route locks the cells it left unchanged while it
  legalizes, so that it routes about 2,000 nets again instead of about
  76,000 (trial `t1b`). Run `n1`'s full reroute had also piled M6 over
  SRAM banks 1 and 2, where its detailed route was still working when its
  timeout stopped it (runs/run_n1.rst).
- Before that repair, the clock cells above registers that arrive more than
  20 ps after the mean are swapped to SLVT, one level a round from the leaf
  (trial `t1c`). This brought the feedthrough's output registers at the
  south edge, behind a 107 um leaf branch of the gates' tree, from +56.1 ps
  to within the port skew bound.

The drain-priority revision is built as patches in eco/ with its own sign-off
configuration (signoff/hornbill_bap_eco.toml). Its bench, coverage and mutants
pass (runs/eco_function.rst). Its layout script builds the take rule below on
the repaired global routes of `r4` and `r6`, adding 132 cells and moving none
(runs `eco4` and `eco6`), and the result is proved equivalent to a synthesis
of the patched RTL. The new gates cost setup: -357.17 ps against -13.48 ps
for the base on `r4`, -472.11 ps against -13.86 ps on `r6`, and a timing repair with no cell budget still leaves
-220.14 ps after changing 930 cells (run record "ECO revision: layout of the
drain-priority change"). Its detailed route, sign-off, views and netlist
comparison wait for a routed base. A review of
the change found that a drain read could push the third of three waiting
writers past its gather buffer (review row CR-11). A drain read now takes a
write cycle only while at most one writer waits on the bank and that writer
is not urgent, and at full load `rx_tready` can still fall during a drain, for
at most 10 cycles at a time and 2 cycles in the bench (runs/eco_cr11.rst, and c648a04). Its
bench, coverage and mutants pass with that rule. The bench also passes an
arbiter without the second-writer term, since the ports show a take against two
waiting writers only as such a fall. `make eco-formal` proves the arbiter's
table of outcomes on the arbiter alone and fails on that arbiter, but sign-off's
mutant check runs the bench only, so the item stays open in signoff/pending
(runs/eco_take_rule.rst).

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| core clock 943 ps at SS, 0.63 V, 100 C | sign-off of `r2`: setup -431.67 ps at SS (6,494 endpoints, TNS -444.5 ns), -201.68 ps at TT, -71.03 ps at FF; hold -11.13 ps at SS, -55.02 ps at FF; 1,771 pins over the slew limit at SS. Change set without the egress start mend, `r6`: -142.51 ps (TNS -25.59 ns), hold -11.11 ps on the extracted parasitics of its clean detailed route before the repair on the routed database, +4.47 ps and hold +5.01 ps after it on the same parasitics. RTL of b93c4ff, `r7`: -153.96 ps (TNS -26.46 ns), hold -14.65 ps on the extraction of its clean detailed route, -0.75 ps and hold +5.03 ps after the routed repair with the changed nets estimated, before their route; flow figures, no sign-off yet | `r2`, dde51c3 (runs/release_r2.rst, runs/signoff.csv); `r6`, 03d457d (runs/release_r6.rst); `r7`, b93c4ff (runs/release_r7.rst) | open (signoff/pending) |
| fabric clock 2.5 ns, scan shift 10 ns | in both SDCs; `signoff --early` passes sdc, constrained and exceptions | CI at d726768 | constraints only |
| port throughput 100% (six links, 64-byte PDUs) | 100%, also with the six writers in step on one bank after a core reset and at random bank offsets; one beat a cycle on an incast's egress that has a backlog | bench test=workload and test=incast at 9d48ea7 | met in simulation |
| 72-byte PDUs at full rate | 100% | bench test=size72, CI at d726768 | met |
| first beat of a lone packet within 15 cycles | every size from 4 to 136 bytes within 15 cycles: exactly 15 up to 35 bytes, 13 or 15 from 36 to 50, 12 or 13 above (counted to the edge that presents the beat; the bench figure, to the edge that takes it, is 14 at 64 bytes); a lone packet of a remapped queue 16 to 19 cycles from 20 to 1,500 bytes (test=remap_latency, a listed miss), since a remapped queue is not handed over at admission, and taken after at most 18 cycles from 36 to 48 bytes, 19 from 49 to 64 (test=remap_first_beat), 20 from 65 to 80 and 18 from 81 to 84; a trial handover met the limit from 40 bytes only and cost 48 to 98 ps of logic slack in the queue manager, so it was not taken (runs/remapped_first_beat.rst) | bench test=latency at 9d48ea7, test=remap_latency and test=remap_first_beat at 2f24282 | met, except for a remapped queue (signoff/pending) |
| egress `tvalid` gaps within the interface bounds (20 cycles inside a packet after its last beat entered + 70, longer gaps ending by then, 23 cycles before a stored packet) | longest 10, 17 ending by + 35, and 14 cycles; no miss in 1,210 seeded runs at bba4c4f. At 9d48ea7, test=failover seeds 1 to 120: longest 9 inside a complete packet, longest 16 inside one still arriving, every such gap ended by + 36, 13 between packets, no miss of the bounds in 295,456 judged runs | `tb/seed_sweep.sh` at bba4c4f (runs/tvalid_bound.rst) and at 9d48ea7 | met in simulation; gaps seed 110 misses the gaps test's stricter rule |
| about 185,000 logic cells at NUM_QUEUES = 24 (corrected from 50,000 placed cells after trial synthesis), at most 370,000 | 183,926 logic cells by sign-off's count (207,733 synthesized, 233,786 placed) at NUM_QUEUES = 24, the lowest allowed | `signoff --only size` on the synthesized netlist of 923ee9f | met |
| outline 1.4 to 1, fixed at RTL freeze, die at most 89,800 um2 | die 354.564 um by 253.260 um (89,797 um2), core 339.444 um by 242.460 um, taken by flow/floorplan.tcl and held by the floorplan check | `r2`, floorplan check | met |
| utilization 52% | 53.73% of the scan netlist, taps and macros on the legalized placement of b93c4ff (53.65% for 03d457d, 52.39% on `r2`'s final database, RTL of 923ee9f); the die is at its limit and NUM_QUEUES at 24, and the port-fault mends added 2.3% of synthesized area. ABC's area script gave 53.20% and 157 ps less slack, and the kit's small cells 47.79% at -520.37 ps after the placement's setup repair (runs/utilization_trials.rst) | `r7`, `r6`, trials `ua1` and `ua2`, flow/check_floorplan.tcl | open (signoff/pending) |
| pins by side and order, macros, halos, layers M1 to M7 | floorplan check 20 of 20 | CI at d726768 | met at placement |
| SLVT at most 25% of cells | 13.45% of 233,786 placed cells on the final database | `r2`, checks/layout_targets.sh | met |
| bank-to-flop clock skew (DR-11) | -8.6 to 32.4 ps | `f1` (runs/route_full.rst); 0 to 24 ps in `h0` | measured |
| global route overflow in the channels (DR-10) | 0 on every layer | `f1`, `h0`, `e1` | met at global route |
| static IR drop at most 3% | 2.26% on VSS, 1.99% on VDD, fed at the 352 points where the parent's M8 straps cross the block (15.1% and 15.4% in `f1` when fed at the north and south edges only) | `r2`, whole sign-off | met |
| mutants 85% and 70% | 29 of 30 and 18 of 20 on the RTL of ceec71b (2,488 s at `-j 2`), survivors 20, 92 and 95; 29 of 30 and 17 of 20 on fa16440. Mutant 108 (a handover that moves a scheduler's round-robin pointer) is caught by test=local's queue_turns rounds. Survivors: 92 and 106, in the ingress, are proved equivalent by k-induction in `formal/`; 95, in a scheduler's give-back, is proved by k-induction in `formal/` (task spent, 494eef4) to leave scheduler 2's refund `rf_valid` unchanged, with free inputs and a give-back acknowledged only while requested; 20, in the same give-back, is neither caught nor proved: its argument needs every start credited to the packet that made it, which two faults of the schedulers' parking register broke; both are mended and shown by test=incast and test=failover and by the bounded checks `park_over` and `flush_park` in `formal/` (runs/scheduler_parking.rst), and the mutant still passes every bench run, but a bounded search for a difference from the RTL reached only 20 cycles, and a k-induction of the flush with about 150 lemmas (formal task `flush_started`, run by name only) gave no answer within 1,700 s, so only its bounded run of 10 cycles passes (runs/mutant_survivors.rst) | mutant runs at ceec71b and fa16440 | met by the bars, survivor 20 open |
| coverage 90% of lines and branches | 99.69% of lines, 99.44% of branches | `make coverage` at ceec71b | met |
| clock tree: gated and free branches balanced, port skew 47.15 ps, clock slew 60 ps at TT | trial `t2` at global route: register clock slew at TT 42.2 ps, none over 60 ps (116.4 ps and 17,630 over in `n1`); trial `t1`: 33 of 3,047 port registers beyond 47.15 ps, worst +56.1 ps at SS (49 and +67.7 ps in `n1`); flow clock report, not sign-off | `t1`, `t2` (runs/run_t1.rst), tree stage of d42ea4b | port skew open (signoff/pending) |
| drain-priority revision: at most 150 cells added or moved, new flops on existing clock leaves and chains, equivalent to the patched RTL | 132 cells added, none moved, on the repaired global routes of `r4`, equivalence passes; write_taken flops on their arbiters' write_cycle leaves and chains on `n1` (134 cells); setup -357.17 ps against -13.48 ps for the base on `r4`, -220.14 ps after repair with no cell budget; on `r6` 132 cells added, none moved, equivalence passes, setup -472.11 ps against -13.86 ps | `eco6` (c4334b2), `eco4` (27336d8), `eco2` (run record "ECO revision: layout of the drain-priority change") | measured before detailed route, setup open (signoff/pending) |
| drain time of a remapped queue | 440 cycles in the base, 438 in the drain-priority revision, bound 528 | bench test=failover of the revision's bench at c648a04, on both RTLs | met in simulation |
| both revisions signed off | base: whole sign-off of `r2` fails (signoff/pending); `r6` (RTL of 03d457d) routed clean, its sign-off not reached at landing; `r7` (RTL of b93c4ff) routed clean, its build folder lost with its machine; `r8` (the same RTL) and `r9` (RTL of 7214d0e) stopped in their detailed routes; `r10` (main's RTL, 949e39f) through the repair after global route, before its detailed route. Drain-priority revision: function checks pass, layout before detailed route only (`eco6`) | `r2`, `r6`, `r7`, `r8`, `r9`, `r10`, `eco6` | open |

Open items, besides the misses in the table and the rows of signoff/pending:

- The design is about four times its planned size. The largest units are the
  queue manager, the six ingress units and the buffer manager. Their storage
  and data muxes, not address decoding, take the cells. At this size the
  detailed router needs about 44 GB and three hours on this machine (run
  `f1`, with a swap file beside the 47 GB of memory).
- Each gate copy drives its registers directly, and as an ICGx3 its stage
  takes about 42 ps at SS on the global routes. The tree stage still inserts
  5,276 to 5,650 hold buffers (`t1`, `t2`), of which 1,158 chains end on data
  inputs and 1,362 on scan inputs, against 9,563 in `n1`.
- The repair after global route now locks the cells that it left unchanged
  while it legalizes, and routes 2,018 to 2,393 nets again (`t1b`, `t2`)
  instead of about 76,000. Its router is loaded from the saved guides without
  the unchanged nets' routes, so the overflow it reports counts the rerouted
  nets alone.
- The routed-database repair stage (flow/route_repair.tcl) ran for the first
  time in `r6` and failed. After changing 3,022 cells it routed 6,694 nets
  again, and the router stopped three times inside its first iteration on a
  scan flop's scan enable pin without an access point (DRT-1231), a new pin
  each time, although `pin_access` finds an access point for every pin of
  the guided database. The stage now routes every scan enable net again and
  allows six route runs. A cell swapped only to another threshold keeps its
  place and its nets' wires, since the kit's three thresholds share each
  cell's layout (1,467 of `r6`'s 3,022 changed cells). Nets still over the
  slew limit after the repairs, which electrical repair misses because it
  judges each net by its own Steiner estimate (326 pins in `r6`), get a
  buffer halfway to their far loads (runs/trials_routed_repair.rst). These
  changes first ran in `r7`, whose repair reached -0.75 ps and hold +5.03 ps
  before its route, with 2,764 nets to route again against 6,694 in `r6`.
  Its route then ran with the repair's timer and parasitics still loaded and
  went past the machine's memory into swap, so the route of the repair is now
  a stage of its own (flow/repaired_route.tcl), not yet run. Its last
  violations in `r7` were M6 shorts over banks 1 and 2, where the banks block
  M1 to M4, so the changed nets' guides now reach M7 as well (e2ab2b9), which
  leaves them more than M5 for vertical runs over the banks.
- Banks 1 and 2 carried about 1.8 times the M6 of the other bank pairs at
  global route on the RTL of `r4`, whose detailed route stalled there at 790
  violations, because the queue manager's credit block stood in the channels
  on both sides of the pair (runs/bank_m6.rst). On the changed RTL the pair
  carries 1.3 times the next pair's M6 in `r6`, whose detailed route ended
  with no violation, the largest group after its fourth iteration lying
  elsewhere. Neither the fence nor the M6 reduction tried against the
  cluster is in the flow.
- Electrical repair after placement took 42 minutes in `n1` with the scan
  flops free, against 2 minutes for trial `tp1` without them on the same
  machine load, so that stage keeps them barred since 2d272ea;
  the flow with that change has not run past CI's placement. Timing-driven
  global placement took 2 h 29 min and gave no gain at global route (trial
  `tp1`), so placement stays routability-driven.
- The drain-priority revision misses setup after three attempts: the gate
  patch (-357.17 ps on `r4`'s repaired global routes, -448.02 ps on `n1`'s),
  the patch with a timing repair that may change any cell (-220.14 ps with
  930 cells changed, six times the 150 allowed), and the take at the picks'
  outputs, which needs about 96 cells more than the patch and was estimated,
  not built. The cause is in the base: each arbiter's write pick feeds
  same-cycle logic in the ingress units and the schedulers with no slack to
  spare, and any rule that lets a read request decide a write cycle in the
  same cycle puts the request's path from the schedulers ahead of it
  (runs/eco_layout.rst).
- Four RTL changes were made after the freeze: urgent reads in the bank
  arbiters, the register handshake's reset answer, a third reset stage for
  each unit and three steps in the egress scheduler for the same `tvalid` gap
  (design specification, section "RTL freeze"). The egress can still drop
  `tvalid` while complete packets wait: inside a packet that has just become
  complete, between a cut-through packet and the stored packet behind it, and
  when several egresses start stored packets together. The interface
  specification now bounds these gaps (section "Gaps in `tvalid`"), and the
  bench judges the bounds on every run, with no miss in 1,210 seeded runs
  (runs/tvalid_bound.rst). The bounds rest on an argued, not proved, count of
  the arbiters' turns, and none is given with two or more links down. The
  gaps test's own stricter rule of no gap once a packet is stored still fails
  on gaps seed 110. The crossings check of the new reset synchronizer
  passes in the whole sign-off of `r2`, which is the first run of the changed
  RTL to reach sign-off.
- Listed misses, run by `tb/listed_misses.sh` from
  `tests/cases/listed_misses.txt`: gaps seed 110 (the rule above, 3 cycles
  on tx0) and test=failover seeds 5, 29, 38, 39, 106, 107, 108 and 118 of 1 to
  120, whose first beat after a move comes 16 cycles after the last one on the
  old link, against 15. The cause was traced on seed 78, which failed the
  same way before the egress start mend and passes since: the moved packet's
  first link entry read loses two turns of the link RAM's round robin to
  other egresses, and the design specification's bound (section Drain time)
  leaves such waits out, so the bound is not what the design guarantees
  (runs/failover_move_78.rst, signoff/pending row failover_move_bound).
- The interface specification gives one beat a cycle for a started complete
  packet of a remapped queue only while every waiting packet of a remapped
  queue has the same alternate link, since reads of two remapped queues take
  turns on a bank. The bench's watch follows that limit. The case with two
  alternates was reasoned, not seen.
- A short core reset that starts within about three `hclk` cycles of the
  end of the one before can pass unseen by the fabric side when `hclk` is
  slower than three core cycles (2.83 ns) or stops in between, and an access
  in the first `hclk` cycle after it then ends with OKAY. The integration
  notes give this limit, and the interface specification's AHB-Lite slave
  section names it as the exception to its rules on the core reset.
- A packet that has passed its credit check on a child link is announced
  without a second check, so cells spent by the packet ahead of it, or a
  feedback entry or `CREDIT` write that lowers the credit in between, can
  let a channel receive more than its credit, within the interface
  specification's bound (section Control PDU).
- The Murphi models (`make model`) follow the allocation and the link
  failure of the change set since 2a19bb0. The message model has the claim
  after the credit check, the cells held back for a reading egress, two
  packets in each scheduler (three in the RTL), the parking register and the
  give-back of unstarted packets, and the pipeline model has the give-back
  at the queue manager. At 2a19bb0 both pass, the message model with
  3,226,009 states in 166 s and the pipeline model with 142,750 states in
  58 s. The last packet of the message model's second scenario now has one
  cell. The pipeline model leaves out a parked packet that goes back after a
  later packet of its queue was dropped as aborted, and the message model
  fails no child link, so the credit given back with an unstarted packet is
  not checked. The design review's rows describe the design as it was
  reviewed.
- The change set's new logic was first timed in `r5` and `r6`. The egress
  start mend of b93c4ff is first timed in `r7`, the precedence mend of
  71e1d1a in `r9` and the first-beat mend of 2f24282 in `r10`.
- RTL freeze is declared at 85d69e5 (design specification, section "RTL freeze").
- The scan shift simulation, the layout targets and the reset X check pass on
  the final database of `r2`. `make signoff` from a clean checkout ran to its
  end in `r2`, in about 9 hours over two sessions (detailed route 4 h 15 min,
  whole sign-off 3 h 31 min). The target of 6.5 hours is not met. In `r4`
  the stages before the detailed route took 63 minutes and the detailed
  route over three hours at 12 threads. The base's sign-off took 3 h 31 min
  at `-j 8` in `r2`, and make then signs off the drain-priority revision
  after it, which has not yet run. A release run therefore takes longer
  than a session and is carried across sessions by the stages' content
  hashes, which needs the build folder to survive between sessions; it did
  not for `r3`, `r7` or `r8`, whose machines were replaced. A detailed route
  cannot share the machine with another stage's session, because the router
  holds about 43 GB and the swap file was not used when memory ran out
  (runs/release_r10.rst).
- CI runs the flow through global placement and its legalizing electrical
  repair since aa9894f, and leaves the timing repair after placement to
  make's runs. It took 22.4 minutes on a clean clone at aa9894f (6 of 6 steps
  passed) while a detailed route and a trial ran on the same machine, over
  its 20-minute aim. The mutants, beside the flow, are now the longest step
  (22 minutes).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hornbill_bap` |
| `tb/` | self-checking top-level testbench and the macro simulation models |
| `model/` | transaction-level reference model; `model/murphi/` protocol models |
| `formal/` | sby proofs of ingress and scheduler invariants, and bounded checks of the schedulers' parking register |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration and its locked limits |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records with layout pictures |
| `tests/cases/` | test inputs written by the project |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, KLayout, Python 3, and `signoff`, the machine's sign-off
command, which judges every result. Only SIGNOFF PASS from `signoff` is a sign-off.
`make model` also needs Debian's `rumur`, which it installs when it is missing.
`make formal` and `make eco-formal` need SymbiYosys (`sby`) with Yices and ABC.

## Use

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/hornbill_bap.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make formal` | the ingress and scheduler proofs, the parking register's bounded checks and their covers (outside CI, about 8 minutes) |
| `tb/seed_sweep.sh TEST FIRST LAST 3` | one bench test on a range of seeds, three at a time, with the longest `tvalid` gaps |
| `tb/listed_misses.sh` | the listed failing seeds, which must still fail |
| `make synth`, `make place`, `make route` | the flow in `build/flow/base/` |
| `make views`, `make clocks` | hand-off views, and the clock report at both corners |
| `make signoff` | every result from the sources, then `signoff run` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make eco-bench`, `make eco-coverage`, `make eco-mutants` | function checks of the drain-priority revision on the patched copy in `build/eco/src` |
| `make eco-formal` | the revision's bank arbiter against its table of outcomes in sby (outside CI, seconds) |
| `make eco-layout`, `make eco-equivalence` | the revision's layout from the base's routed database, and its equivalence with the patched RTL |
| `make eco-signoff` | the revision's layout, views, sign-off, checks and the netlist comparison (part of `make signoff`) |
| `make compare`, `make compare-test` | connectivity comparison of the base and revision netlists, and its planted cases |
| `make unit-picture`, `make unit-placement` | placement coloured by unit, and each unit against its planned region |
| `make ci` | what CI runs: `.ci/run` |

The test command of the project is `make ci`.
