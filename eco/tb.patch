--- a/tb/bap_bench_pkg.sv
+++ b/tb/bap_bench_pkg.sv
@@ -2632,6 +2632,7 @@
       foreach (drain_failed[r]) drain_race(drain_failed[r], drain_alternate[r]);
       reg_write(REG_IRQ_STATUS, 32'h3F3F);
       check_outcomes("drain reads against urgent reads");
+      drain_time();
     endtask
 
     int turn_from [4] = '{0, 1, 3, 4};
@@ -2794,6 +2795,96 @@
                        alternate, remap_idle[alternate], failed));
     endtask
 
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
+      foreach (drain_links[j]) tx_ready_percent[drain_links[j]] = 100;
+      for (int k = 0; k < NUM_LINKS; k++)
+        for (int i = 0; i < 8; i++) send_data(k, 20 + (k + i) % 3, rid_of(drain_links[(k + i) % 3]), 512);
+      wait_quiet(60, 10000, "drain of links 0, 3 and 4 under full-rate writes");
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
     // control PDUs
 
     task test_control();
