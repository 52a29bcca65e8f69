--- a/formal/run.sh
+++ b/formal/run.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# usage: formal/run.sh [store|next|cover|spent|spent_cover|park_over|flush_park|park_cover|flush_started|flush_cover ...]
+# usage: formal/run.sh [store|next|cover|spent|spent_cover|park_over|flush_park|park_cover|flush_started|flush_cover|take_even|take_odd|take_cover ...]
 # default: the first eight; park_over and flush_park are bounded checks of 40 cycles, not proofs
 # flush_started is a k-induction whose step has not finished in 1,700 s, so it runs by name only
 set -u
@@ -27,6 +27,7 @@
   case $task in
     spent|spent_cover) config=sched.sby ;;
     park_over|flush_park|park_cover|flush_started|flush_cover) config=park.sby ;;
+    take_even|take_odd|take_cover) config=take_rule.sby ;;
     *) config=ingress.sby ;;
   esac
 
--- a/formal/take_rule.sby
+++ b/formal/take_rule.sby
@@ -0,0 +1,33 @@
+[tasks]
+take_even
+take_odd
+take_cover
+
+[options]
+take_even: mode prove
+take_odd: mode prove
+take_cover: mode cover
+take_cover: depth 12
+
+[engines]
+take_even: abc pdr
+take_odd: abc pdr
+take_cover: smtbmc yices
+
+[script]
+take_even: read_slang --top take_rule_proof -G BANK=0 bap_pkg.sv bap_bank_arb.sv take_rule_check.sv take_rule_proof.sv
+take_odd: read_slang --top take_rule_proof -G BANK=1 bap_pkg.sv bap_bank_arb.sv take_rule_check.sv take_rule_proof.sv
+take_cover: read_slang --top take_rule_proof -G BANK=0 bap_pkg.sv bap_bank_arb.sv take_rule_check.sv take_rule_proof.sv
+hierarchy -top take_rule_proof
+proc
+# the arbiter's own assertions are removed, so that the outcome table of the check alone is proved
+chformal -assert -remove a:src=bap_bank_arb.sv:*
+flatten
+opt_clean
+prep -top take_rule_proof
+
+[files]
+../rtl/bap_pkg.sv
+../rtl/bap_bank_arb.sv
+take_rule_check.sv
+take_rule_proof.sv
--- a/formal/take_rule_check.sv
+++ b/formal/take_rule_check.sv
@@ -0,0 +1,131 @@
+module take_rule_check
+  import bap_pkg::*;
+#(
+  parameter int BANK = 0
+) (
+  input logic                             clk,
+  input logic                             rst,
+  input logic [NUM_LINKS-1:0]             wr_req,
+  input logic [NUM_LINKS-1:0][CELL_W-1:0] wr_row,
+  input logic [NUM_LINKS-1:0][3:0]        wr_level,
+  input logic [NUM_LINKS-1:0]             wr_gnt,
+  input logic [NUM_LINKS-1:0]             rd_req,
+  input logic [NUM_LINKS-1:0][BANK_W-1:0] rd_bank,
+  input logic [NUM_LINKS-1:0][CELL_W-1:0] rd_row,
+  input logic [NUM_LINKS-1:0]             rd_drain,
+  input logic [NUM_LINKS-1:0]             rd_urgent,
+  input logic [NUM_LINKS-1:0]             rd_gnt,
+  input logic [NUM_LINKS-1:0]             rd_sel,
+  input logic                             sram_ce,
+  input logic                             sram_we,
+  input logic [CELL_W-1:0]                sram_addr
+);
+
+  // bank phase and taken mark
+  logic phase;
+  logic taken;
+  logic write_cycle;
+  logic [NUM_LINKS-1:0] last_gnt;
+  logic past_rst;
+
+  assign write_cycle = (phase == BANK[0]);
+
+  always_ff @(posedge clk) begin
+    past_rst <= rst;
+    last_gnt <= rd_gnt;
+    if (rst) begin
+      phase <= 1'b0;
+      taken <= 1'b0;
+    end else begin
+      phase <= !phase;
+      if (write_cycle) begin
+        taken <= (rd_gnt != '0);
+      end
+    end
+  end
+
+  // requests by class
+  logic [NUM_LINKS-1:0] reads;
+  logic [NUM_LINKS-1:0] drains;
+  logic [NUM_LINKS-1:0] urgent_reads;
+  logic [NUM_LINKS-1:0] urgent_writers;
+  int writers;
+  logic [CELL_W-1:0] granted_row;
+  logic [2*NUM_LINKS-1:0] grants;
+
+  always_comb begin
+    writers = 0;
+    granted_row = '0;
+    for (int i = 0; i < NUM_LINKS; i++) begin
+      reads[i] = rd_req[i] && (rd_bank[i] == BANK_W'(BANK));
+      urgent_writers[i] = wr_req[i] && (wr_level[i] >= 4'(GATHER_DEPTH - 1));
+      writers += int'(wr_req[i]);
+      if (wr_gnt[i]) granted_row = granted_row | wr_row[i];
+      if (rd_gnt[i]) granted_row = granted_row | rd_row[i];
+    end
+    grants = {wr_gnt, rd_gnt};
+    drains = reads & rd_drain;
+    urgent_reads = reads & rd_urgent;
+  end
+
+  // one access a cycle on the bank pins
+  always_comb begin
+    if (!rst) begin
+      assert ((grants & (grants - 1'b1)) == '0);
+      assert ((wr_gnt & ~wr_req) == '0);
+      assert ((rd_gnt & ~reads) == '0);
+      assert (sram_ce == ((wr_gnt | rd_gnt) != '0));
+      assert (sram_we == (wr_gnt != '0));
+      assert (!sram_ce || sram_addr == granted_row);
+    end
+  end
+
+  // read cycle outcomes
+  always_comb begin
+    if (!rst && !write_cycle) begin
+      assert (wr_gnt == '0);
+      if (drains != '0) begin
+        assert ((rd_gnt & drains) != '0);
+      end else if (urgent_reads != '0) begin
+        assert ((rd_gnt & urgent_reads) != '0);
+      end else if (reads != '0) begin
+        assert (rd_gnt != '0);
+      end
+    end
+  end
+
+  // write cycle outcomes of the drain-priority revision
+  always_comb begin
+    if (!rst && write_cycle) begin
+      assert ((rd_gnt & ~drains) == '0);
+      if (urgent_writers != '0) begin
+        assert ((wr_gnt & urgent_writers) != '0);
+      end else if (writers >= 2) begin
+        assert (wr_gnt != '0);
+      end else if (drains != '0 && !taken) begin
+        assert (rd_gnt != '0);
+      end else if (writers == 1) begin
+        assert (wr_gnt != '0);
+      end else begin
+        assert (rd_gnt == '0);
+      end
+    end
+  end
+
+  // registered read select
+  always_ff @(posedge clk) begin
+    if (!rst && !past_rst) begin
+      assert (rd_sel == last_gnt);
+    end
+  end
+
+  // cases the proof must reach
+  always_comb begin
+    if (!rst && write_cycle) begin
+      cover (writers == 1 && rd_gnt != '0);
+      cover (writers >= 2 && drains != '0 && !taken && wr_gnt != '0);
+      cover (writers == 1 && drains != '0 && taken && wr_gnt != '0);
+    end
+  end
+
+endmodule
--- a/formal/take_rule_proof.sv
+++ b/formal/take_rule_proof.sv
@@ -0,0 +1,77 @@
+module take_rule_proof
+  import bap_pkg::*;
+#(
+  parameter int BANK = 0
+) (
+  input  logic                             clk,
+  input  logic                             reset_request,
+  input  logic [NUM_LINKS-1:0]             wr_req,
+  input  logic [NUM_LINKS-1:0][CELL_W-1:0] wr_row,
+  input  logic [NUM_LINKS-1:0][3:0]        wr_level,
+  input  logic [NUM_LINKS-1:0]             rd_req,
+  input  logic [NUM_LINKS-1:0][BANK_W-1:0] rd_bank,
+  input  logic [NUM_LINKS-1:0][CELL_W-1:0] rd_row,
+  input  logic [NUM_LINKS-1:0]             rd_drain,
+  input  logic [NUM_LINKS-1:0]             rd_urgent
+);
+
+  // reset in the first cycle, and later whenever the solver asks for one
+  logic first = 1'b1;
+  logic rst;
+
+  always_ff @(posedge clk) begin
+    first <= 1'b0;
+  end
+
+  assign rst = first || reset_request;
+
+  logic [NUM_LINKS-1:0] wr_gnt;
+  logic [NUM_LINKS-1:0] rd_gnt;
+  logic [NUM_LINKS-1:0] rd_sel;
+  logic                 sram_ce;
+  logic                 sram_we;
+  logic [CELL_W-1:0]    sram_addr;
+
+  bap_bank_arb #(
+    .BANK (BANK)
+  ) u_arb (
+    .clk       (clk),
+    .rst       (rst),
+    .wr_req    (wr_req),
+    .wr_row    (wr_row),
+    .wr_level  (wr_level),
+    .wr_gnt    (wr_gnt),
+    .rd_req    (rd_req),
+    .rd_bank   (rd_bank),
+    .rd_row    (rd_row),
+    .rd_drain  (rd_drain),
+    .rd_urgent (rd_urgent),
+    .rd_gnt    (rd_gnt),
+    .rd_sel    (rd_sel),
+    .sram_ce   (sram_ce),
+    .sram_we   (sram_we),
+    .sram_addr (sram_addr)
+  );
+
+  take_rule_check #(
+    .BANK (BANK)
+  ) u_check (
+    .clk       (clk),
+    .rst       (rst),
+    .wr_req    (wr_req),
+    .wr_row    (wr_row),
+    .wr_level  (wr_level),
+    .wr_gnt    (wr_gnt),
+    .rd_req    (rd_req),
+    .rd_bank   (rd_bank),
+    .rd_row    (rd_row),
+    .rd_drain  (rd_drain),
+    .rd_urgent (rd_urgent),
+    .rd_gnt    (rd_gnt),
+    .rd_sel    (rd_sel),
+    .sram_ce   (sram_ce),
+    .sram_we   (sram_we),
+    .sram_addr (sram_addr)
+  );
+
+endmodule
