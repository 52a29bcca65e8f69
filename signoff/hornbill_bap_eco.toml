# The drain-priority revision, built by make eco-rtl from the base sources and eco/.
# tree=base runs the revision's bench on the base RTL (make eco-base).
include = ["signoff/hornbill_bap.limits.toml", "signoff/feed_points.toml"]
design = "build/eco/$tree/design.json"
patience = 4

[vars]
tree = "src"

# patched RTL synthesized as the base is (eco/equivalence.sh), and the layout of make eco-layout
[files]
synth = "build/flow/eco/equivalence/synth/1_2_yosys.v"
odb = "build/flow/eco/6_final.odb"
gds = "build/flow/eco/6_final.gds"

[frozen]
start = "build/flow/base/5_3_repaired.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["*write_taken*"]
reason = "the eight write_taken flops join their arbiters' existing clock leaves"

# at most 150 cells added or moved, and the drain bound of the failover test
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 150

[[goal]]
figure = "bench_drain_cycles"
max = 528

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/$tree/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/$tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/$tree/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ports that the locked limits leave out of the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "h*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# inputs that the register map leaves undecoded
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word registers ignore the byte offset, and SEQ and NONSEQ transfers are taken alike"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset pin is asynchronous and reaches the core registers through the two-flop reset synchronizer, which holds its output for at least two cycles, a third stage for each unit, and a local stage in the ingresses, the buffer manager and the queue manager"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the fabric releases hresetn on an hclk edge, as AMBA requires, so it resets the fabric registers directly; the SDC bounds it by a maximum delay, which makes it look asynchronous here"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_down", "u_ahb.fabric_down", "u_ahb.irq_c", "u_ahb.req"]
reason = "request, reset-state and interrupt levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack"]
gated_by = ["u_ahb.ack_hold"]
reason = "acknowledge level of the register handshake through a two-flop synchronizer, which is also held clear for two hclk edges after hresetn so that an acknowledge to a request cut by that reset is never taken for the next request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.fabric_write", "u_ahb.fabric_wdata", "u_ahb.fabric_addr"]
reason = "loaded only at the hclk edge that raises the request and never reset, so they stay stable until the next request rises, at least two hclk cycles after this one falls, also when hresetn cut it; the core takes them on its synchronized request, which it can act on for at most three core cycles after the request falls, and never while it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_rdata"]
reason = "loaded only at the core edge that raises the acknowledge and never reset, so it stays stable until the core answers the next request, which the fabric raises only after it has seen this acknowledge fall; the fabric takes it on its synchronized acknowledge, also in the two hclk edges before it sees a core reset"
