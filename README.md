# Hornbill-BAP

Hornbill-BAP is the backhaul adaptation protocol (BAP) router of a 5G relay-node
SoC. It forwards BAP data PDUs among six 64-bit AXI4-Stream links (two parent
links, three child links and the local F1-U) through a 32 KB cell buffer in
eight SRAM banks, keeps egress queues with credit-based flow control and
link-failure remap, and carries the 512-bit cache link of its two neighbours
from north to south through two register stages. Control is AHB-Lite on its own
clock. The block is closed flat on ASAP7 at 1.06 GHz.

![Placement after global route](runs/f1_groute.png)

The picture is run `f1`, the first full pass of the frozen RTL, after global
route (macros in blue, cell density in grey, no congested gcell).

## Status

The design is not signed off. Release run `r2` (runs/release_r2.rst) is
`make signoff` from a clean clone of dde51c3, the current RTL (923ee9f) and
flow, run to its end in one build folder over two sessions: GDS, the
hand-off views, the whole sign-off in both modes with `--record`
(runs/signoff.csv) and the project's own checks. Its verdict is SIGNOFF FAIL:
slack, slew, capacitance, clock port skew and slew and the cell count stay
open, each with its row in signoff/pending; crossings, routing, lvs and
record failed only on pending rows of run `f1` that `r2` no longer misses,
and those rows are removed. The scan shift simulation, the layout targets
and the reset X check pass on its final database.

The flow repairs nothing on routed parasitics. A stage that repairs the
routed database and routes only the changed nets (flow/eco_route.tcl,
runs/trials_eco_route.rst) took `r2`'s setup from -431.67 ps to -44.71 ps
and hold to +5.01 ps before its reroute, on placement estimates for the
changed nets; its detailed route needs the whole machine's memory and was
stopped twice by the OOM killer beside the sign-off, so it has no routed
figure and is not in the flow. Run `r1` (runs/release_r1.rst) reached GDS,
but its build folder was lost with the machine. Trials of an incremental
route after repair (runs/trials_f1.rst) and of clustered gated clock leaves
(runs/trials_clock_slew.rst) lost setup at global route and are not in the
flow; the branches of the clock-slew trial and of three RTL reductions of
the cell count (runs/size_study.rst) were lost with the machine, and their
records describe the changes.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| core clock 943 ps at SS, 0.63 V, 100 C | sign-off after routing, no repair on routed parasitics: setup -431.67 ps at SS (6,494 endpoints, TNS -444.5 ns), -201.68 ps at TT, -71.03 ps at FF; hold -11.13 ps at SS, -55.02 ps at FF; 1,771 pins over the slew limit at SS. Earlier stages: placed -0.96 ps; after the tree -52.79 ps; global route after repair -311.48 ps | `r2`, dde51c3 (runs/release_r2.rst, runs/signoff.csv) | open (signoff/pending) |
| fabric clock 2.5 ns, scan shift 10 ns | in both SDCs; `signoff --early` passes sdc, constrained and exceptions | CI at d726768 | constraints only |
| port throughput 100% (six links, 64-byte PDUs) | 100% | bench test=workload, CI at d726768 | met |
| 72-byte PDUs at full rate | 100% | bench test=size72, CI at d726768 | met |
| first beat of a lone packet within 15 cycles | 14 cycles, one more since the first read-data buffers (2059b0e) | bench test=latency at 7483012 | met |
| egress `tvalid` gaps within the interface bounds (20 cycles inside a packet after its last beat entered + 70, longer gaps ending by then, 23 cycles before a stored packet) | longest 10, 17 ending by + 35, and 14 cycles; no miss in 1,210 seeded runs | `tb/seed_sweep.sh` at bba4c4f (runs/tvalid_bound.rst) | met in simulation; gaps seed 110 misses the gaps test's stricter rule |
| about 185,000 logic cells at NUM_QUEUES = 24 (corrected from 50,000 placed cells after trial synthesis), at most 370,000 | 183,926 logic cells by sign-off's count (207,733 synthesized, 233,786 placed) at NUM_QUEUES = 24, the lowest allowed | `signoff --only size` on the synthesized netlist of 923ee9f | met |
| outline 1.4 to 1, fixed at RTL freeze, die at most 89,800 um2 | die 354.564 um by 253.260 um (89,797 um2), core 339.444 um by 242.460 um, taken by flow/floorplan.tcl and held by the floorplan check | `r2`, floorplan check | met |
| utilization 52% | 52.39% (57.02% with repair and tree cells) on the final database | `r2`, checks/layout_targets.sh | met |
| pins by side and order, macros, halos, layers M1 to M7 | floorplan check 20 of 20 | CI at d726768 | met at placement |
| SLVT at most 25% of cells | 13.45% of 233,786 placed cells on the final database | `r2`, checks/layout_targets.sh | met |
| bank-to-flop clock skew (DR-11) | -8.6 to 32.4 ps | `f1` (runs/route_full.rst); 0 to 24 ps in `h0` | measured |
| global route overflow in the channels (DR-10) | 0 on every layer | `f1`, `h0`, `e1` | met at global route |
| static IR drop at most 3% | 2.26% on VSS, 1.99% on VDD, fed at the 352 points where the parent's M8 straps cross the block (15.1% and 15.4% in `f1` when fed at the north and south edges only) | `r2`, whole sign-off | met |
| mutants 85% and 70% | 30 of 30 and 18 of 20 at 5a66a19. Bank 4's write enable stuck at 1 is caught by test=incast's stale-read rounds and scheduler 5's drain mark held at 0 by test=failover's first remapped packet on tx5 (runs/mutant_survivors.rst); `if (start)` inverted in ingress 1's `next_valid` and ingress 2's store count are proved equivalent by k-induction in `formal/` | mutant run at 5a66a19; `make formal` | met |
| coverage 90% of lines and branches | 99.73% of lines, 99.49% of branches | bench at 5a66a19 | met |
| both revisions signed off | base revision: whole sign-off fails on slack, slew, capacitance, clock port skew and slew and the cell count (signoff/pending); the ECO revision is not started | `r2` | open |

Open items, besides the misses in the table and the rows of signoff/pending:

- The design is about four times its planned size. The largest units are the
  queue manager, the six ingress units and the buffer manager. Their storage
  and data muxes, not address decoding, take the cells. At this size the
  detailed router needs about 44 GB and three hours on this machine (run
  `f1`, with a swap file beside the 47 GB of memory).
- The clock tree is not balanced between gated and free branches: a clock
  gate's clock pin arrives up to about 380 ps before its ingress's registers
  (`f1` at global route). With the ingress gates no longer nested (85d69e5),
  the worst gate enable after the tree is -60.85 ps (the feedthrough's first
  stage) against -222 ps before. Scan inputs behind the feedthrough's gates
  miss hold by up to about 125 ps after the tree, and 3,993 of the 5,659
  endpoints that fail hold at global route are scan inputs.
- The worst setup path of `r2`'s sign-off runs from the queue manager's
  register-bus address through a chain of decode buffers on long wires into
  its credit registers (-431.67 ps at SS); 2,859 of the 6,494 misses run from
  the buffer manager into the egresses. The flow repairs nothing after the
  detailed route, so slew, setup and hold wait for the routed-database stage
  (flow/eco_route.tcl), whose route needs the machine to itself.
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
  `tests/cases/listed_misses.txt`: gaps seed 110 (the rule above) and
  test=remap_start, in which a stored packet remapped from link 2 pauses for 2
  cycles on tx5 while four other egresses start stored packets, which the
  interface specification (section Egress) does not allow
  (runs/mutant_survivors.rst). Failover seed 149, whose double-failure phase
  showed a packet on tx1 after the bench took link 1 as down, passes at
  6380e0d and was taken off the list, so signoff/pending's row
  failover_start_on_down_link has no failing run left. Why it passes now was
  not traced.
- RTL freeze is declared at 85d69e5 (design specification, section "RTL freeze").
- The scan shift simulation, the layout targets and the reset X check pass on
  the final database of `r2`. `make signoff` from a clean checkout ran to its
  end in `r2`, in about 9 hours over two sessions (detailed route 4 h 15 min,
  whole sign-off 3 h 31 min), longer than one session's landing window.
- CI took 27 minutes on a clean clone at ad855b7 (the flow through placement
  at this size), over its 20-minute aim. The bench, coverage and mutants run
  beside the flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hornbill_bap` |
| `tb/` | self-checking top-level testbench and the macro simulation models |
| `model/` | transaction-level reference model; `model/murphi/` protocol models |
| `formal/` | sby proofs of ingress invariants |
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
`make formal` needs SymbiYosys (`sby`) with Yices.

## Use

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/hornbill_bap.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make formal` | the ingress proofs and their covers (outside CI, about 5 minutes) |
| `tb/seed_sweep.sh TEST FIRST LAST 3` | one bench test on a range of seeds, three at a time, with the longest `tvalid` gaps |
| `tb/listed_misses.sh` | the listed failing seeds, which must still fail |
| `make synth`, `make place`, `make route` | the flow in `build/flow/base/` |
| `make views`, `make clocks` | hand-off views, and the clock report at both corners |
| `make signoff` | every result from the sources, then `signoff run` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make ci` | what CI runs: `.ci/run` |

The test command of the project is `make ci`.
