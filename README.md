# Hornbill-BAP

Hornbill-BAP is the backhaul adaptation protocol (BAP) router of a 5G relay-node
SoC. It forwards BAP data PDUs among six 64-bit AXI4-Stream links (two parent
links, three child links and the local F1-U) through a 32 KB cell buffer in
eight SRAM banks, keeps egress queues with credit-based flow control and
link-failure remap, and carries the 512-bit cache link of its two neighbours
from north to south through two register stages. Control is AHB-Lite on its own
clock. The block is closed flat on ASAP7 at 1.06 GHz.

![Placement at 24 queues](runs/placed_lead24.png)

The picture is the placement of run `f3` (macros in blue, cell density in grey).

## Status

The design is not signed off. The RTL, testbench, reference model, protocol
models, constraints and the flow through placement and global route exist at
full size. Timing after placement is far from met and the design is well over
its planned size; both are open.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| core clock 943 ps at SS, 0.63 V, 100 C | placed WNS -311.3 ps, TNS -803 ns after setup repair (the placement bar is -47 ps) | `ci`, c13082e (runs/README.rst) | open |
| fabric clock 2.5 ns, scan shift 10 ns | in both SDCs; `signoff --early` passes sdc, constrained and exceptions | `base` trial placement (runs/place_trial.rst) | constraints only |
| port throughput 100% (six links, 64-byte PDUs) | 100.00% | bench test=workload, 0d17c30 | met |
| 72-byte PDUs at full rate | 100.00% | bench test=size72, 0d17c30 | met |
| first beat of a lone packet within 15 cycles | 13 cycles | bench test=latency, 1003b36 | met |
| about 50,000 placed cells, NUM_QUEUES 24 to 40 | 201,398 synthesized cells at NUM_QUEUES = 24 (223,255 at 32) | `ci`, c13082e; trial at a259abd (runs/README.rst) | open; NUM_QUEUES set to 24 |
| outline 1.4 to 1 | core 334.152 um by 238.680 um | `f3` | met |
| utilization 52% | 52.36% (54.19% with repair buffers) | `ci`, floorplan check | met |
| pins by side and order, macros, halos, layers M1 to M7 | floorplan check 20 of 20 | `ci`, c13082e | met at placement |
| SLVT at most 25% of cells | 13.6% at synthesis | `ci`, c13082e | met at synthesis |
| static IR drop at most 3% | not run | | open |
| mutants 85% and 70% | 21 of 30 and 13 of 20 | c13082e | open (signoff/pending) |
| both revisions signed off | no routed database yet; the ECO is not started | | open |


Open items, besides the misses in the table:

- The design is about four times its planned size. The largest units are the
  queue manager (about 44,000 cells), the six ingress units (about 7,000 each)
  and the buffer manager (about 17,000). Their storage and data muxes, not
  address decoding, take the cells; the next reductions need changes of
  structure, which are not made yet.
- Placed timing misses by about 310 ps. The worst paths are logic depth in the
  schedulers, the queue manager, the lookup's table address and the ingress, and
  the synchronous reset's buffer tree (runs/place_repair.rst).
- Not run yet: clock tree, hold repair, routing, GDS, the whole sign-off, power
  and IR drop, the scan shift simulation, the four-state reset simulation and
  coverage.
- CI takes about 33 minutes for the flow through placement at this size, over
  its 20-minute aim, and the mutants run beside it for about 27 minutes.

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
| `make synth`, `make place`, `make groute` | the flow in `build/flow/base/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check on the placed database |
| `make ci` | what CI runs: `.ci/run` |

The test command of the project is `make ci`.
