--- a/rtl/bap_bank_arb.sv
+++ b/rtl/bap_bank_arb.sv
@@ -67,6 +67,10 @@
   endfunction
 
   logic                 write_cycle;
+  logic                 write_taken;
+  logic                 drain_takes;
+  logic [NUM_LINKS-1:0] wr_others;
+  logic [NUM_LINKS-1:0] rd_hit;
   logic [NUM_LINKS-1:0] wr_match;
   logic [NUM_LINKS-1:0] wr_first;
   logic [NUM_LINKS-1:0] wr_pick;
@@ -94,9 +98,26 @@
   // the round robin pointers are kept as the set of links above the last winner, so no pick waits on a subtraction
   always_comb begin
     for (int i = 0; i < NUM_LINKS; i++) begin
-      wr_match[i] = write_cycle && wr_req[i];
+      rd_hit[i] = rd_req[i] && (rd_bank[i] == BANK_W'(BANK));
       wr_first[i] = write_cycle && wr_req[i] && (wr_level[i] >= 4'(GATHER_DEPTH - 1));
-      rd_match[i] = !write_cycle && rd_req[i] && (rd_bank[i] == BANK_W'(BANK));
+    end
+  end
+
+  // writers other than the lowest
+  assign wr_others = wr_req & ~lowest(wr_req);
+
+  // drain read in a write cycle
+  // A waiting drain read takes the write cycle only while at most one writer waits, that writer
+  // is below the urgent mark and no drain read took the bank's last write cycle. The bank serves
+  // one writer a write cycle, so a take leaves the n-th waiting writer n write cycles to wait, in
+  // which its gather buffer can gain n + 1 words (two where a PDU ends). From 8 words only the
+  // first writer stays within 10. The other reads stay candidates, since drain reads go first.
+  assign drain_takes = write_cycle && ((rd_hit & rd_drain) != '0) && (wr_first == '0) && (wr_others == '0) && !write_taken;
+
+  always_comb begin
+    for (int i = 0; i < NUM_LINKS; i++) begin
+      wr_match[i] = write_cycle && !drain_takes && wr_req[i];
+      rd_match[i] = (!write_cycle || drain_takes) && rd_hit[i];
       rd_drains[i] = rd_match[i] && rd_drain[i];
       rd_urgents[i] = rd_match[i] && rd_urgent[i];
     end
@@ -122,13 +143,17 @@
     end
   end
 
-  // pointers and read select
+  // pointers, read select and drain take
   always_ff @(posedge clk) begin
     if (rst) begin
       wr_above <= '0;
       rd_above <= '0;
       rd_sel <= '0;
+      write_taken <= 1'b0;
     end else begin
+      if (write_cycle) begin
+        write_taken <= drain_takes;
+      end
       if (wr_pick != '0) begin
         wr_above <= above_of(wr_pick);
       end
@@ -139,4 +164,24 @@
     end
   end
 
+  // outcomes of each cycle
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert ((wr_gnt == '0 || rd_gnt == '0) && (wr_gnt & (wr_gnt - 1'b1)) == '0 && (rd_gnt & (rd_gnt - 1'b1)) == '0);
+    end
+    if (!rst && !write_cycle) begin
+      assert (wr_gnt == '0);
+      assert ((rd_hit & rd_drain) == '0 || (rd_gnt & rd_drain) != '0);
+    end
+    if (!rst && write_cycle) begin
+      assert ((rd_gnt & ~rd_drain) == '0);
+      assert (wr_first == '0 || wr_gnt != '0);
+      assert (rd_gnt == '0 || (wr_first == '0 && wr_others == '0));
+    end
+    if (!rst && !$past(rst, 2) && write_cycle) begin
+      assert (rd_gnt == '0 || !$past(rd_gnt != '0, 2));
+      assert ((rd_hit & rd_drain) == '0 || wr_first != '0 || wr_others != '0 || $past(rd_gnt != '0, 2) || rd_gnt != '0);
+    end
+  end
+
 endmodule
