# Hornbill-BAP

Hornbill-BAP is the backhaul adaptation protocol (BAP) router of a 5G relay-node
SoC. It forwards BAP data PDUs among six 64-bit AXI4-Stream links (two parent
links, three child links and the local F1-U) through a 32 KB cell buffer in
eight SRAM banks, keeps egress queues with credit-based flow control and
link-failure remap, and carries the 512-bit cache link of its two neighbours
from north to south through two register stages. Control is AHB-Lite on its own
clock. The block is closed flat on ASAP7 at 1.06 GHz.

![Placement after the clock tree](runs/h0_cts.png)

The picture is the placement of run `h0` after the clock tree and its repair
(macros in blue, cell density in grey).

## Status

The design is not signed off. The RTL, testbench, reference model, protocol
models, constraints and the flow through the clock tree and global route exist
at full size. Detailed routing, GDS and the whole sign-off have not been run
yet. Placed timing meets its bar, but the clock tree is not balanced, timing
after the tree and with routed parasitics is far from met, and the design is
about four times its planned size.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| core clock 943 ps at SS, 0.63 V, 100 C | placed WNS -19.6 ps, TNS -0.06 ns (bar at placement -47 ps); after the tree -149.2 ps, hold -115.0 ps (before the second repair pass); routed parasitics before repair -480.5 ps | `e2` and `e1`, RTL d726768, flow a2e79a8 and 14e1776; CI at a2e79a8 places at the same -19.57 ps (runs/README.rst) | met at placement; open after the tree |
| fabric clock 2.5 ns, scan shift 10 ns | in both SDCs; `signoff --early` passes sdc, constrained and exceptions | CI at d726768 | constraints only |
| port throughput 100% (six links, 64-byte PDUs) | 100% | bench test=workload, CI at d726768 | met |
| 72-byte PDUs at full rate | 100% | bench test=size72, CI at d726768 | met |
| first beat of a lone packet within 15 cycles | 13 cycles | bench test=latency, CI at d726768 | met |
| about 50,000 placed cells, NUM_QUEUES 24 to 40 | 206,809 synthesized and 216,673 placed cells at NUM_QUEUES = 24 | `p4`, `e1`, d726768 | open; NUM_QUEUES set to 24 |
| outline 1.4 to 1 | core 339.120 um by 242.190 um | `h0` | met |
| utilization 52% | 52.33% (54.29% with repair buffers) | `e1`, checks/layout_targets.sh | met |
| pins by side and order, macros, halos, layers M1 to M7 | floorplan check 20 of 20 | CI at d726768 | met at placement |
| SLVT at most 25% of cells | 12.90% | `e1`, checks/layout_targets.sh | met at placement |
| bank-to-flop clock skew (DR-11) | 0 to 24 ps | `h0` (runs/route_first.rst) | measured |
| global route overflow in the channels (DR-10) | 0 on every layer | `h0`, `e1` | met at global route |
| static IR drop at most 3% | not run | | open |
| mutants 85% and 70% | 27 of 30 and 18 of 20 (draw of 0cc5344) | bench at 6848e8a; CI at d726768 passes | met |
| coverage 90% of lines and branches | passes | CI at d726768 | met |
| both revisions signed off | no routed database yet; the ECO is not started | | open |

Open items, besides the misses in the table and the rows of signoff/pending:

- The design is about four times its planned size. The largest units are the
  queue manager, the six ingress units and the buffer manager. Their storage
  and data muxes, not address decoding, take the cells.
- The clock tree spreads the registers' clock arrival over about 260 ps, and
  the link clock gates sit about 380 ps above their leaves because they drive
  further gates, so their enables miss by up to 222 ps. Scan paths between
  neighbouring registers of different leaves miss hold by up to 200 ps
  (runs/route_first.rst).
- With routed parasitics the local reset copies, which drive hundreds of flops
  each, are the worst paths (-480.5 ps in `e1`).
- The egress can drop `tvalid` inside a stored packet under read contention in
  some seeds of the gaps run; the register handshake's first access after a
  staggered reset release can exceed its specified bound; the reset
  synchronizer's first stage feeds more than one flop (signoff/pending).
- RTL freeze is not declared: the runs above still call for RTL changes.
- Not run yet: detailed routing, GDS, the whole sign-off in both modes, power,
  IR drop, and the scan shift simulation on a routed database.
- CI took 27.5 minutes on a clean clone at a2e79a8 (the flow through placement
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
