--- a/tb/bap_bench_pkg.sv
+++ b/tb/bap_bench_pkg.sv
@@ -12,6 +12,9 @@
     localparam int LATENCY_LIMIT = 15;
     localparam int MOVE_LIMIT = 15;
 
+    // longest rx_tready low with tvalid high while a queue drains
+    localparam int DRAIN_READY_BOUND = 10;
+
     // longest tvalid gaps allowed on an egress, in cycles
     localparam int GAP_READ_BOUND = 20;
     localparam int GAP_FINISH_BOUND = 70;
@@ -207,6 +210,7 @@
       reset_watch(now);
       feedback_apply(now);
       for (int k = 0; k < NUM_LINKS; k++) rx_step(k, now);
+      ready_step(now);
       presented_now.delete();
       for (int k = 0; k < NUM_LINKS; k++) tx_step(k, now);
       order_check();
@@ -2835,6 +2839,8 @@
       foreach (drain_failed[r]) drain_race(drain_failed[r], drain_alternate[r]);
       reg_write(REG_IRQ_STATUS, 32'h3F3F);
       check_outcomes("drain reads against urgent reads");
+      drain_time();
+      writers_against_drains();
     endtask
 
     int turn_from [4] = '{0, 1, 3, 4};
@@ -3110,6 +3116,241 @@
                        alternate, remap_idle[alternate], failed));
     endtask
 
+    // rx_tready while queues drain
+    bit ready_watch = 1'b0;
+    int ready_run [NUM_LINKS] = '{default: 0};
+    int low_link [$];
+    longint low_from [$];
+    int low_cycles [$];
+    int ready_longest = 0;
+
+    function void ready_step(longint now);
+      if (!ready_watch) return;
+      for (int k = 0; k < NUM_LINKS; k++) begin
+        if (vif.rx_tvalid[k] && vif.rx_tready[k] !== 1'b1) begin
+          ready_run[k]++;
+        end else if (ready_run[k] > 0) begin
+          low_link.push_back(k);
+          low_from.push_back(now - ready_run[k]);
+          low_cycles.push_back(ready_run[k]);
+          ready_run[k] = 0;
+        end
+      end
+    endfunction
+
+    task ready_watch_start();
+      low_link.delete();
+      low_from.delete();
+      low_cycles.delete();
+      for (int k = 0; k < NUM_LINKS; k++) ready_run[k] = 0;
+      ready_watch = 1'b1;
+    endtask
+
+    function void ready_judge(string what, longint from, longint to);
+      int longest;
+      int total;
+      int link;
+      ready_watch = 1'b0;
+      for (int k = 0; k < NUM_LINKS; k++)
+        if (ready_run[k] > 0) begin
+          low_link.push_back(k);
+          low_from.push_back(cycle - ready_run[k]);
+          low_cycles.push_back(ready_run[k]);
+        end
+      longest = 0;
+      total = 0;
+      link = -1;
+      foreach (low_link[i])
+        if (low_from[i] < to && low_from[i] + low_cycles[i] > from) begin
+          total += low_cycles[i];
+          if (low_cycles[i] > longest) begin
+            longest = low_cycles[i];
+            link = low_link[i];
+          end
+        end
+      if (longest > ready_longest) ready_longest = longest;
+      note($sformatf("%s: rx_tready low with tvalid high in %0d cycles of %0d, longest %0d cycles%s",
+                     what, total, to - from, longest, link < 0 ? "" : $sformatf(" on rx%0d", link)));
+      if (longest > DRAIN_READY_BOUND)
+        fail($sformatf("%s: rx%0d_tready was low for %0d cycles with tvalid high during the drain (bound %0d)",
+                       what, link, longest, DRAIN_READY_BOUND));
+    endfunction
+
+    // Links 0, 3 and 4 fail together with stored packets queued for them, and their queues drain
+    // to links 1, 5 and 2 while all six ingresses write further packets into the same queues at
+    // full rate. Drain reads then meet writes, writers close to overflow and each other on the
+    // banks. The alternates are idle and every queued packet is complete, so link 0's queue
+    // leaves at one beat a cycle once its first packet has moved, and its drain takes at most its
+    // beats and one first-beat latency.
+    int drain_links [3] = '{0, 3, 4};
+    int drain_alternates [3] = '{1, 5, 2};
+
+    task drain_time();
+      bap_packet flow [$];
+      bap_packet packet;
+      int failed;
+      int beats [3];
+      int bound;
+      int latency;
+      longint fail_cycle;
+      longint moved;
+      longint first_beat;
+      logic [31:0] value [3];
+      standard_routes();
+      child_credit_all(4095);
+      foreach (drain_links[j]) begin
+        failed = drain_links[j];
+        standard_queue(failed, 0);
+        set_route(rid_of(failed), 0, failed, drain_alternates[j], 1'b1);
+        if (drain_alternates[j] >= 2 && drain_alternates[j] <= 4)
+          set_credit(drain_alternates[j], 16 + failed, 4095);
+        for (int i = 0; i < NUM_LINKS; i++) connect(i, 20 + j, rid_of(failed), 4 * failed);
+        tx_ready_percent[failed] = 0;
+      end
+
+      // stored packets for the three links
+      beats = '{0, 0, 0};
+      for (int i = 0; i < 16; i++)
+        foreach (drain_links[j]) begin
+          packet = make_packet((i + 2 * j) % NUM_LINKS, 20 + j, rid_of(drain_links[j]), 256);
+          send(packet);
+          beats[j] += packet.out_beats(drain_alternates[j]);
+          if (j == 0) flow.push_back(packet);
+        end
+      wait_sent(40);
+
+      // full-rate writes into the same queues once the failure has taken effect
+      reg_write(REG_LINK_UP, 32'h26);
+      fail_cycle = ahb_address_cycle;
+      ready_watch_start();
+      foreach (drain_links[j]) tx_ready_percent[drain_links[j]] = 100;
+      for (int k = 0; k < NUM_LINKS; k++)
+        for (int i = 0; i < 8; i++) send_data(k, 20 + (k + i) % 3, rid_of(drain_links[(k + i) % 3]), 512);
+      wait_quiet(60, 10000, "drain of links 0, 3 and 4 under full-rate writes");
+      ready_judge("drain of links 0, 3 and 4 under full-rate writes", fail_cycle, cycle);
+      foreach (drain_links[j]) reg_read(REG_DRAIN_TIME + 16'(4 * drain_links[j]), value[j]);
+      $display("FIGURE drain_cycles %0d", value[0]);
+      note($sformatf("DRAIN_TIME[0] %0d, DRAIN_TIME[3] %0d and DRAIN_TIME[4] %0d cycles for %0d, %0d and %0d beats; link 0's last packet out %0d cycles after the failure",
+                     value[0], value[1], value[2], beats[0], beats[1], beats[2],
+                     flow[flow.size() - 1].out_last_cycle - fail_cycle));
+      moved = fail_cycle;
+      first_beat = 0;
+      foreach (flow[i]) begin
+        if (flow[i].out_link == 0 && flow[i].out_last_cycle > moved) moved = flow[i].out_last_cycle;
+        if (flow[i].out_link == 1 && (first_beat == 0 || flow[i].out_first_cycle < first_beat))
+          first_beat = flow[i].out_first_cycle;
+      end
+      note($sformatf("link 0's queue sent its first beat on tx1 %0d cycles after its last beat on tx0 or the failure",
+                     first_beat - moved));
+      foreach (drain_links[j]) begin
+        bound = beats[j] + LATENCY_LIMIT + 1;
+        if (value[j] == 0 || value[j] > bound)
+          fail($sformatf("DRAIN_TIME[%0d] is %0d cycles, the bound for %0d beats is %0d",
+                         drain_links[j], value[j], beats[j], bound));
+      end
+
+      // lone 64-byte packets through the remapped queue of link 0, measured and not judged here
+      // A remapped queue is never handed over at admission, so these take longer than on an idle
+      // block and are listed as open against the first-beat limit.
+      latency = 0;
+      for (int i = 0; i < 12; i++) begin
+        packet = make_packet(2 + i % 4, 20, rid_of(0), 64);
+        send(packet);
+        wait_cycles(rng.range(0, 1));
+        wait_quiet(8, 3000, "lone packets of a remapped queue");
+        if (packet.out_first_cycle - packet.accept_cycle > latency)
+          latency = int'(packet.out_first_cycle - packet.accept_cycle);
+      end
+      note($sformatf("lone 64-byte packets of a remapped queue left tx1 at most %0d cycles after their first beat",
+                     latency));
+      reg_write(REG_LINK_UP, 32'h3F);
+      reg_write(REG_IRQ_STATUS, 32'h3F3F);
+      check_outcomes("drain of three links under full-rate writes");
+    endtask
+
+    // Links 0, 3 and 4 fail, stored packets of one size gather in their queues while links 1, 5
+    // and 2 hold tready low, and then all six ingresses send packets of that size into the same
+    // queues at one beat a cycle while the alternates drain them. Every read of these queues is a
+    // drain read until the links recover, so rx_tready is judged over that whole time.
+    task full_load_drain(int pdu_bytes, int stored, int fresh);
+      longint start;
+      string what;
+      what = $sformatf("full-load drain of %0d-byte packets", pdu_bytes);
+      reg_write(REG_LINK_UP, 32'h26);
+      foreach (drain_alternates[j]) tx_ready_percent[drain_alternates[j]] = 0;
+      for (int i = 0; i < stored; i++)
+        foreach (drain_links[j])
+          send_data((i + 2 * j) % NUM_LINKS, 20 + j, rid_of(drain_links[j]), pdu_bytes);
+      wait_sent(40);
+      start = cycle;
+      ready_watch_start();
+      foreach (drain_alternates[j]) tx_ready_percent[drain_alternates[j]] = 100;
+      for (int i = 0; i < fresh; i++)
+        for (int k = 0; k < NUM_LINKS; k++)
+          send_data(k, 20 + (k + i) % 3, rid_of(drain_links[(k + i) % 3]), pdu_bytes);
+      wait_quiet(60, 20000, what);
+      ready_judge(what, start, cycle);
+      reg_write(REG_LINK_UP, 32'h3F);
+    endtask
+
+    // After a core reset the bank pointer of link k is k, so a packet of 8 - k words brings every
+    // ingress to bank 0. Every ingress then sends a 1,500-byte packet (94 words) in the same cycle
+    // of each round, so all six stay on one bank sequence and meet on the first bank of every
+    // round, where the last three wait with most of their gather buffers full. Links 0, 3 and 4
+    // are down, so every read of the packets is a drain read, and the stored packets of the round
+    // before sweep the banks while the writers meet. Each round starts one cycle later against
+    // those drains than the round before.
+    task writers_against_drains();
+      bap_packet packet;
+      longint start;
+      longint fail_cycle;
+      @(posedge vif.core_clk);
+      #0.3;
+      core_reset_begin();
+      wait_cycles(4);
+      core_reset_end();
+      repeat (8) @(posedge vif.hclk);
+      wait_table_clear();
+      standard_routes();
+      child_credit_all(4095);
+      for (int e = 0; e < NUM_LINKS; e++) begin
+        standard_queue(e, 0);
+        for (int i = 0; i < NUM_LINKS; i++) if (i != e) connect(i, e, rid_of(e), 4 * e);
+      end
+      foreach (drain_links[j]) begin
+        set_route(rid_of(drain_links[j]), 0, drain_links[j], drain_alternates[j], 1'b1);
+        if (drain_alternates[j] >= 2 && drain_alternates[j] <= 4)
+          set_credit(drain_alternates[j], 16 + drain_links[j], 4095);
+        for (int i = 0; i < NUM_LINKS; i++) connect(i, 20 + j, rid_of(drain_links[j]), 4 * drain_links[j]);
+      end
+      for (int k = 1; k < NUM_LINKS; k++) send_data(k, 0, rid_of(0), 3 + 16 * (8 - k));
+      wait_quiet(30, 2000, "bank pointers brought to bank 0");
+
+      reg_write(REG_LINK_UP, 32'h26);
+      fail_cycle = ahb_address_cycle;
+      ready_watch_start();
+      for (int round = 0; round < 8; round++) begin
+        start = cycle + 10;
+        for (int k = 0; k < NUM_LINKS; k++) begin
+          packet = make_packet(k, 20 + k % 3, rid_of(drain_links[k % 3]), 1500);
+          packet.send_at = start;
+          send(packet);
+        end
+        wait_cycles(300 + round);
+      end
+      wait_quiet(60, 20000, "six writers on one bank sequence against drains");
+      ready_judge("six writers on one bank sequence against drains", fail_cycle, cycle);
+      reg_write(REG_LINK_UP, 32'h3F);
+      reg_write(REG_IRQ_STATUS, 32'h3F3F);
+      check_outcomes("six writers on one bank sequence against drains");
+      full_load_drain(64, 12, 16);
+      full_load_drain(72, 12, 16);
+      full_load_drain(1500, 2, 2);
+      reg_write(REG_IRQ_STATUS, 32'h3F3F);
+      check_outcomes("full-load drains");
+      $display("FIGURE drain_ready_low_cycles %0d", ready_longest);
+    endtask
+
     // control PDUs
 
     task test_control();
