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

The design is not signed off. Run `f1` took the frozen RTL (85d69e5) to GDS,
and its whole sign-off in both modes is complete (runs/route_full.rst): it
fails slack, slew, capacitance, clock skew and slew at port registers, one
short and the cell count, each with its row in signoff/pending.

Run `r1` (runs/release_r1.rst), `make signoff` from a clean clone of
54e9af3, reached GDS, but its build folder was lost with the machine before
its views and sign-off ran. Run `r2` (runs/release_r2.rst) is `make signoff`
from a clean clone of dde51c3, the current RTL and flow. Its detailed route
ended with no violation after the router's last allowed iteration (4 h 7 min),
at -311.48 ps setup and -59.66 ps hold on the global routes after repair.
Fill, GDS, the hand-off views and the whole sign-off had not run at this
record, so sign-off's figures for the current RTL are not yet known. Trials of an incremental route after repair
(runs/trials_f1.rst) and of clustered gated clock leaves
(runs/trials_clock_slew.rst) lost setup at global route and are not in the
flow. The branches of the clock-slew trial and of three RTL reductions of
the cell count (runs/size_study.rst) lived in worktrees on the replaced
machine and are gone; their records describe the changes. A stage that
repairs timing on the routed database and routes only the changed nets
(flow/eco_route.tcl) has been tried on ORFS's gcd alone
(runs/trials_eco_route.rst) and is not yet in the flow.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| core clock 943 ps at SS, 0.63 V, 100 C | sign-off after routing, no repair on routed parasitics: setup -439.46 ps (4,696 endpoints, TNS -266.1 ns), hold -146.57 ps at SS and -140.31 ps at FF; 3,862 pins over the slew limit. Earlier stages: placed -99.75 ps; after the tree and its repair -79.84 ps, hold -79.55 ps; global-route parasitics -320.59 ps | `f1`, RTL 85d69e5, flow 6b46d4e (runs/route_full.rst); `r1` at global route after repair: -214.40 ps, hold -82.35 ps (runs/release_r1.rst) | open (signoff/pending) |
| fabric clock 2.5 ns, scan shift 10 ns | in both SDCs; `signoff --early` passes sdc, constrained and exceptions | CI at d726768 | constraints only |
| port throughput 100% (six links, 64-byte PDUs) | 100% | bench test=workload, CI at d726768 | met |
| 72-byte PDUs at full rate | 100% | bench test=size72, CI at d726768 | met |
| first beat of a lone packet within 15 cycles | 13 cycles | bench test=latency, CI at d726768 | met |
| about 50,000 placed cells, NUM_QUEUES 24 to 40 | 206,938 synthesized cells (183,254 logic cells and 34,569 registers by sign-off's count, against at most 150,000) at NUM_QUEUES = 24; 238,609 placed cells, 4.77 times the estimate; 184,305 logic cells at 54e9af3 and 172,388 with three reductions on a branch since lost (runs/size_study.rst) | `f1`, 85d69e5; size study (runs/size_study.rst) | open (signoff/pending); NUM_QUEUES set to 24; at this size detailed routing needs 44 GB of the machine's 47 |
| outline 1.4 to 1 | core 339.120 um by 242.190 um | `h0` | met |
| utilization 52% | 52.38% (57.38% with repair and tree cells) after the tree | `f1`, checks/layout_targets.sh on its tree database | met |
| pins by side and order, macros, halos, layers M1 to M7 | floorplan check 20 of 20 | CI at d726768 | met at placement |
| SLVT at most 25% of cells | 11.94% of 238,609 placed cells after the tree | `f1`, checks/layout_targets.sh on its tree database | met after the tree |
| bank-to-flop clock skew (DR-11) | -8.6 to 32.4 ps | `f1` (runs/route_full.rst); 0 to 24 ps in `h0` | measured |
| global route overflow in the channels (DR-10) | 0 on every layer | `f1`, `h0`, `e1` | met at global route |
| static IR drop at most 3% | 2.28% on VSS (15.98 mV), 2.01% on VDD, fed where the parent's M8 straps cross the block every 21.6 um (15.1% and 15.4% when fed at the north and south edges only) | `f1`, signoff run --only ir with the feed points of cfe0032 | met |
| mutants 85% and 70% | 29 of 30 and 19 of 20. The drain mark of scheduler 5 is caught again, by test=failover's drain rounds against urgent reads. Two survivors have no test at the ports (bank 4 written on a read cycle, a state of ingress 1 that cannot be reached). The whole sign-off of `f1`, on the frozen RTL, passed with five survivors (runs/route_full.rst) | bench at 2ccd435; `f1` | met, survivors open |
| coverage 90% of lines and branches | 99.73% of lines, 99.49% of branches | bench at 2ccd435 | met |
| both revisions signed off | base revision: whole sign-off fails on slack, slew and capacitance, one short, the cell count and the reset synchronizer (signoff/pending); the ECO is not started | `f1` | open |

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
- The local reset copies' buffer trees, of BUFx2 cells driving 43 to 54 fF,
  give the worst setup path at global route (-320.59 ps) and after routing
  (-439.46 ps in sign-off of `f1`). The flow repairs nothing after the tree,
  since repair on global-route parasitics did not fit in a stage at this
  size, so slew, setup and hold wait for an ECO on the routed database.
- Four RTL changes were made after the freeze: urgent reads in the bank
  arbiters, the register handshake's reset answer, a third reset stage for
  each unit and three steps in the egress scheduler for the same `tvalid` gap
  (design specification, section "RTL freeze"). The egress can still drop
  `tvalid` while complete packets wait: inside a packet that has just become
  complete (1 of gaps seeds 1 to 300, none of 301 to 600), for 1 or 2 cycles
  between a cut-through packet and the stored packet behind it, and when
  several egresses start stored packets together (test=failover counts these
  and does not judge them). The crossings check of the new reset synchronizer
  waits for a placement of the changed RTL (signoff/pending). The runs
  recorded in runs/ are of the netlist before these changes.
- RTL freeze is declared at 85d69e5 (design specification, section "RTL freeze").
- The scan shift simulation passes on the final database of `f1`, without
  cell delays, and so do the layout targets and the reset X check
  (runs/route_full.rst). `make signoff` from a clean checkout has not been
  run to the end; `f1` ran its stages in a worktree from the stages' saved
  databases.
- CI took 27 minutes on a clean clone at ad855b7 (the flow through placement
  at this size), over its 20-minute aim. The bench, coverage and mutants run
  beside the flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `hornbill_bap` |
| `tb/` | self-checking top-level testbench and the macro simulation models |
| `model/` | transaction-level reference model; `model/murphi/` protocol models |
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

## Use

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/hornbill_bap.toml --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make synth`, `make place`, `make route` | the flow in `build/flow/base/` |
| `make views`, `make clocks` | hand-off views, and the clock report at both corners |
| `make signoff` | every result from the sources, then `signoff run` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make ci` | what CI runs: `.ci/run` |

The test command of the project is `make ci`.
