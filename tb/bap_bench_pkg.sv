`timescale 1ns/1ps

package bap_bench_pkg;

  import bap_model_pkg::*;

  class bap_bench;

    localparam int AHB_TIMEOUT = 400;
    localparam int FEEDBACK_SETTLE = 24;
    localparam int RESET_SETTLE = 5;
    localparam int LATENCY_LIMIT = 15;
    localparam int MOVE_LIMIT = 15;

    // longest tvalid gaps allowed on an egress, in cycles
    localparam int GAP_READ_BOUND = 20;
    localparam int GAP_FINISH_BOUND = 70;
    localparam int GAP_NEXT_BOUND = 23;

    // the fabric side sees the end of a long core reset within this many cycles of each clock
    localparam int CORE_END_CORE_CYCLES = 4;
    localparam int CORE_END_HCLK_CYCLES = 3;

    localparam int MODE_IGNORE = 0;
    localparam int MODE_DATA = 1;
    localparam int MODE_FEEDBACK = 2;
    localparam int MODE_SHORT = 3;

    virtual bap_tb_if vif;
    real core_period = 0.943;

    // run state

    string test_name = "workload";
    int unsigned seed = 1;
    bap_model model;
    bap_model model_before;
    bap_model model_after;
    bap_random rng;
    longint cycle = 0;
    int errors = 0;
    string first_error = "";
    bit run_done = 1'b0;
    int num_queues = 32;
    int idle_free = 250;
    int unsigned next_serial = 1;
    logic [5:0] link_state = 6'h3F;
    logic [5:0] link_write_open = '0;

    // checks armed once the core reset has acted
    bit monitor_on = 1'b0;
    bit core_in_reset = 1'b1;
    bit core_pulse_passing = 1'b0;
    longint core_reset_from = 0;

    // scoreboard
    bap_packet by_serial [int unsigned];
    bap_packet test_packets [$];
    packet_list short_expect [NUM_LINKS];
    bap_packet presented_now [$];
    int flow_next [int];
    int flow_max [int];
    bap_packet flow_leader [int];
    outcome_t default_outcome = OUTCOME_DELIVER;
    bit discard_possible = 1'b0;
    bit abort_possible = 1'b0;
    bit table_window = 1'b0;

    // ingress drivers
    packet_list rx_pending [NUM_LINKS];
    bap_packet rx_current [NUM_LINKS] = '{default: null};
    int rx_offset [NUM_LINKS] = '{default: 0};
    bit source_enable [NUM_LINKS] = '{default: 1'b1};
    int rx_gap_percent [NUM_LINKS] = '{default: 0};
    bit rx_inner_gaps [NUM_LINKS] = '{default: 1'b0};
    int rx_idle_max [NUM_LINKS] = '{default: 0};
    longint rx_not_before [NUM_LINKS] = '{default: 0};
    longint rx_stalls [NUM_LINKS] = '{default: 0};
    int rx_stall_run [NUM_LINKS] = '{default: 0};
    int rx_stall_max [NUM_LINKS] = '{default: 0};

    // egress sinks
    int tx_ready_percent [NUM_LINKS] = '{default: 100};
    bit tx_in_packet [NUM_LINKS] = '{default: 1'b0};
    bit tx_started [NUM_LINKS] = '{default: 1'b0};
    int tx_mode [NUM_LINKS] = '{default: 0};
    bap_packet tx_packet [NUM_LINKS] = '{default: null};
    int tx_offset [NUM_LINKS] = '{default: 0};
    logic [4:0] tx_user [NUM_LINKS] = '{default: '0};
    byte_list tx_collect [NUM_LINKS];
    bit tx_held [NUM_LINKS] = '{default: 1'b0};
    logic [63:0] tx_held_data [NUM_LINKS] = '{default: '0};
    logic [7:0] tx_held_keep [NUM_LINKS] = '{default: '0};
    logic tx_held_last [NUM_LINKS] = '{default: 1'b0};
    logic [4:0] tx_held_user [NUM_LINKS] = '{default: '0};
    bit idle_watch = 1'b0;
    bit remap_watch = 1'b0;
    int remap_from = -1;
    int remap_to = -1;
    longint remap_idle [NUM_LINKS] = '{default: 0};
    bit remap_paused [NUM_LINKS] = '{default: 1'b0};
    longint remap_wait [NUM_LINKS] = '{default: 0};
    longint tx_ready_idle [NUM_LINKS] = '{default: 0};
    longint tx_ready_idle_inside [NUM_LINKS] = '{default: 0};
    longint tx_ready_idle_arriving [NUM_LINKS] = '{default: 0};
    logic [15:0] tx_valid_history [NUM_LINKS] = '{default: '0};
    logic [15:0] tx_ready_history [NUM_LINKS] = '{default: '0};
    longint tx_last_activity = 0;
    int tx_delivered [NUM_LINKS] = '{default: 0};

    // tvalid gap bounds
    int gap_run [NUM_LINKS] = '{default: 0};
    bit gap_after_beat [NUM_LINKS] = '{default: 1'b0};
    longint gap_last_out [NUM_LINKS] = '{default: 0};
    bit gap_credit_plenty [NUM_LINKS] = '{default: 1'b0};
    bit gap_log = 1'b0;
    int gap_read = GAP_READ_BOUND;
    int gap_finish = GAP_FINISH_BOUND;
    int gap_next = GAP_NEXT_BOUND;
    int gap_inside_max = 0;
    int gap_inside_any_max = 0;
    int gap_inside_late_max = 0;
    int gap_between_max = 0;
    int gap_inside_judged = 0;
    int gap_between_judged = 0;
    int gap_misses = 0;
    int latency_max = 0;
    bit latency_on = 1'b0;

    // own feedback seen on the parent links
    int feedback_count [2] = '{default: 0};
    int feedback_started [2] = '{default: 0};
    longint feedback_start [2] = '{default: 0};
    int fb_free_high = 256;
    int fb_free_low = 0;
    longint fb_allowed_until = 0;

    // credit bookkeeping for feedback PDUs in flight
    longint credit_busy_until [NUM_LINKS][NUM_CHANNELS];
    int fb_pend_link [$];
    int fb_pend_channel [$];
    int fb_pend_value [$];
    longint fb_pend_apply [$];
    longint fb_pend_first [$];

    // throughput window
    bit measure_on = 1'b0;
    longint measure_cycles = 0;
    longint measure_beats [2*NUM_LINKS] = '{default: 0};
    bit moved [2*NUM_LINKS] = '{default: 1'b0};

    // feedthrough
    logic [511:0] ft_hist_data [3] = '{default: '0};
    logic ft_hist_valid [3] = '{default: 1'b0};
    longint ft_beats = 0;

    // bus master
    localparam int OP_NONE = 0;
    localparam int OP_TRANSFER = 1;
    localparam int OP_PROBE = 2;
    bit ahb_busy = 1'b0;
    int ahb_op = 0;
    int ahb_phase = 0;
    bit ahb_op_release = 1'b0;
    logic [1:0] ahb_op_trans = 2'b00;
    bit ahb_op_hold_off = 1'b0;
    bit ahb_op_write = 1'b0;
    logic [15:0] ahb_op_address = '0;
    logic [31:0] ahb_op_wdata = '0;
    logic [2:0] ahb_op_size = 3'd2;
    int ahb_waits = 0;
    bit ahb_last_response = 1'b0;
    bit ahb_last_ready = 1'b1;
    logic [31:0] ahb_result_data = '0;
    bit ahb_result_error = 1'b0;
    bit ahb_result_aborted = 1'b0;
    bit ahb_done = 1'b0;
    bit fabric_watch = 1'b0;
    logic irq_sampled = 1'b0;
    bap_packet release_packet;
    longint ahb_address_cycle = 0;
    realtime ahb_address_time = 0;
    bit ahb_background = 1'b0;
    int ahb_background_errors = 0;
    int ahb_background_okays = 0;

    function void fail(string text);
      if (run_done) return;
      errors++;
      if (first_error == "") first_error = text;
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function void note(string text);
      $display("%0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    task finish_run();
      run_done = 1'b1;
      $finish;
    endtask

    // per-cycle agents

    function void core_cycle();
      longint now;
      now = cycle;
      cycle++;
      for (int i = 0; i < 2 * NUM_LINKS; i++) moved[i] = 1'b0;
      feedthrough_step(now);
      reset_watch(now);
      feedback_apply(now);
      for (int k = 0; k < NUM_LINKS; k++) rx_step(k, now);
      presented_now.delete();
      for (int k = 0; k < NUM_LINKS; k++) tx_step(k, now);
      order_check();
      if (measure_on) begin
        measure_cycles++;
        for (int i = 0; i < 2 * NUM_LINKS; i++) if (moved[i]) measure_beats[i]++;
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (tx_ready_percent[k] >= 100) vif.tx_tready_next[k] = 1'b1;
        else if (tx_ready_percent[k] <= 0) vif.tx_tready_next[k] = 1'b0;
        else vif.tx_tready_next[k] = rng.chance(tx_ready_percent[k]);
      end
    endfunction

    function void feedthrough_step(longint now);
      ft_hist_data[2] = ft_hist_data[1];
      ft_hist_valid[2] = ft_hist_valid[1];
      ft_hist_data[1] = ft_hist_data[0];
      ft_hist_valid[1] = ft_hist_valid[0];
      ft_hist_data[0] = vif.ft_in_data;
      ft_hist_valid[0] = vif.ft_in_valid;
      if (now >= 3) begin
        if (vif.ft_out_valid !== ft_hist_valid[2])
          fail($sformatf("ft_out_valid %b, ft_in_valid two cycles earlier was %b", vif.ft_out_valid,
                         ft_hist_valid[2]));
        else if (vif.ft_out_valid && vif.ft_out_data !== ft_hist_data[2])
          fail($sformatf("ft_out_data differs from ft_in_data two cycles earlier (bits %h)",
                         vif.ft_out_data ^ ft_hist_data[2]));
        if (vif.ft_out_valid) ft_beats++;
      end
      vif.ft_in_valid_next = rng.chance(80);
      vif.ft_in_data_next = rng.wide();
    endfunction

    // outputs held quiet while the core is in reset
    function void reset_watch(longint now);
      if (!monitor_on || !core_in_reset || now < core_reset_from + RESET_SETTLE) return;
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (vif.rx_tready[k] !== 1'b0)
          fail($sformatf("rx%0d_tready is %b while the core is in reset", k, vif.rx_tready[k]));
        if (vif.tx_tvalid[k] !== 1'b0)
          fail($sformatf("tx%0d_tvalid is %b while the core is in reset", k, vif.tx_tvalid[k]));
      end
    endfunction

    function void feedback_apply(longint now);
      int i;
      i = 0;
      while (i < fb_pend_apply.size()) begin
        if (fb_pend_apply[i] <= now) begin
          if (credit_busy_until[fb_pend_link[i]][fb_pend_channel[i]] >= fb_pend_first[i])
            model.credit_forget(fb_pend_link[i], fb_pend_channel[i], now);
          else begin
            model.credit_write(fb_pend_link[i], fb_pend_channel[i], fb_pend_value[i], now);
          end
          fb_pend_link.delete(i);
          fb_pend_channel.delete(i);
          fb_pend_value.delete(i);
          fb_pend_apply.delete(i);
          fb_pend_first.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    // ingress side

    function void rx_step(int k, longint now);
      bap_packet packet;
      bit free_slot;
      bit gap;
      int total;
      logic [63:0] data;
      logic [7:0] keep;
      free_slot = 1'b1;
      if (!source_enable[k] || rx_current[k] == null) begin
        if (!source_enable[k]) begin
          vif.rx_tvalid_next[k] = 1'b0;
          return;
        end
      end else if (vif.rx_tvalid[k] && monitor_on) begin
        if (vif.rx_tready[k] === 1'b1) begin
          packet = rx_current[k];
          moved[k] = 1'b1;
          rx_stall_run[k] = 0;
          if (rx_offset[k] == 0) rx_first(packet, now);
          rx_offset[k] += 8;
          if (rx_offset[k] >= packet.total_bytes()) begin
            rx_last(packet, now);
            rx_current[k] = null;
            rx_offset[k] = 0;
            rx_not_before[k] = now + 1 + (rx_idle_max[k] > 0 ? rng.range(0, rx_idle_max[k]) : 0);
          end
        end else begin
          free_slot = 1'b0;
          rx_stalls[k]++;
          rx_stall_run[k]++;
          if (rx_stall_run[k] > rx_stall_max[k]) rx_stall_max[k] = rx_stall_run[k];
        end
      end
      if (!free_slot) return;
      if (rx_current[k] == null && rx_pending[k].size() > 0 && now + 1 >= rx_not_before[k] &&
          now + 1 >= rx_pending[k].at(0).send_at) begin
        rx_current[k] = rx_pending[k].pop();
        rx_offset[k] = 0;
      end
      gap = rx_gap_percent[k] > 0 && (rx_inner_gaps[k] || rx_offset[k] == 0) &&
            rng.chance(rx_gap_percent[k]);
      if (rx_current[k] == null || gap) begin
        vif.rx_tvalid_next[k] = 1'b0;
        return;
      end
      packet = rx_current[k];
      total = packet.total_bytes();
      data = '0;
      keep = '0;
      for (int i = 0; i < 8; i++) begin
        if (rx_offset[k] + i < total) begin
          data[8*i +: 8] = packet.byte_at(rx_offset[k] + i);
          keep[i] = 1'b1;
        end
      end
      vif.rx_tdata_next[k] = data;
      vif.rx_tkeep_next[k] = keep;
      vif.rx_tlast_next[k] = rx_offset[k] + 8 >= total;
      vif.rx_tuser_next[k] = rx_offset[k] == 0 ? packet.tuser : 5'(rng.next());
      vif.rx_tvalid_next[k] = 1'b1;
    endfunction

    function void rx_first(bap_packet packet, longint now);
      int channels [$];
      int values [$];
      bap_packet later;
      packet.accepted = 1'b1;
      packet.accept_cycle = now;
      test_packets.push_back(packet);
      if (packet.kind == KIND_CONTROL) begin
        if (packet.control_type == TYPE_FEEDBACK && packet.ingress >= 2 && packet.ingress <= 4) begin
          packet.feedback_entries(channels, values);
          foreach (channels[i]) model.credit_forget(packet.ingress, channels[i], now + 100000);
        end
        if (packet.ingress < 2 && (packet.control_type == TYPE_RLF ||
                                   packet.control_type == TYPE_RECOVERY)) begin
          model.link_change(packet.ingress, packet.control_type == TYPE_RECOVERY, now,
                            now + packet.control.size() / 8 + 20);
          link_state[packet.ingress] = packet.control_type == TYPE_RECOVERY;
        end
        return;
      end
      if (packet.payload_length < 1) begin
        packet.outcome = OUTCOME_MALFORMED;
        return;
      end
      // around a table write either entry may be read
      if (table_window) begin
        model_before.lookup(packet);
        later = new packet;
        model_after.lookup(later);
        if (later.miss != packet.miss) begin
          packet.outcome = OUTCOME_MAY_DROP;
          packet.outcome_fixed = 1'b1;
        end else if (!later.miss && later.normal_link != packet.normal_link) begin
          packet.second_link = later.normal_link;
          packet.second_channel = later.normal_channel;
          packet.flow = -1;
        end
      end else begin
        model.lookup(packet);
      end
      if (!packet.miss && !packet.outcome_fixed) packet.outcome = default_outcome;
      if (packet.flow >= 0) begin
        if (!flow_next.exists(packet.flow)) flow_next[packet.flow] = 0;
        packet.flow_seq = flow_next[packet.flow];
        flow_next[packet.flow] = flow_next[packet.flow] + 1;
      end
      if (packet.payload_length >= 4) by_serial[packet.serial] = packet;
      else if (!packet.miss) short_expect[packet.normal_link].push(packet);
    endfunction

    function void rx_last(bap_packet packet, longint now);
      int channels [$];
      int values [$];
      packet.end_cycle = now;
      if (packet.kind != KIND_CONTROL || packet.control_type != TYPE_FEEDBACK) return;
      if (packet.ingress < 2 || packet.ingress > 4) return;
      packet.feedback_entries(channels, values);
      foreach (channels[i]) begin
        fb_pend_link.push_back(packet.ingress);
        fb_pend_channel.push_back(channels[i]);
        fb_pend_value.push_back(values[i]);
        fb_pend_apply.push_back(now + FEEDBACK_SETTLE);
        fb_pend_first.push_back(packet.accept_cycle - START_WINDOW);
      end
    endfunction

    // egress side

    function int beat_bytes(int k);
      int count;
      if (!vif.tx_tlast[k]) return 8;
      count = 0;
      for (int i = 0; i < 8; i++) count += int'(vif.tx_tkeep[k][i]);
      return count;
    endfunction

    function void tx_step(int k, longint now);
      bit arriving;
      string where;
      if (!monitor_on) return;
      if (core_in_reset || core_pulse_passing) begin
        tx_in_packet[k] = 1'b0;
        tx_held[k] = 1'b0;
        gap_run[k] = 0;
        gap_after_beat[k] = 1'b0;
        return;
      end
      if (tx_held[k]) begin
        if (vif.tx_tvalid[k] !== 1'b1)
          fail($sformatf("tx%0d_tvalid fell before the beat was accepted", k));
        else if (vif.tx_tdata[k] !== tx_held_data[k] || vif.tx_tkeep[k] !== tx_held_keep[k] ||
                 vif.tx_tlast[k] !== tx_held_last[k] || vif.tx_tuser[k] !== tx_held_user[k])
          fail($sformatf("tx%0d beat changed while tvalid waited for tready", k));
      end
      if (vif.tx_tvalid[k] === 1'b1) begin
        tx_last_activity = now;
        remap_paused[k] = 1'b0;
        if (tx_in_packet[k] && gap_run[k] > 0) gap_inside(k, now);
        if (!tx_in_packet[k]) begin
          tx_first(k, now);
          if (gap_after_beat[k]) gap_between(k, now);
        end
        gap_run[k] = 0;
        if (vif.tx_tready[k]) begin
          moved[NUM_LINKS + k] = 1'b1;
          tx_accept(k, now);
          tx_held[k] = 1'b0;
        end else begin
          tx_held[k] = 1'b1;
          tx_held_data[k] = vif.tx_tdata[k];
          tx_held_keep[k] = vif.tx_tkeep[k];
          tx_held_last[k] = vif.tx_tlast[k];
          tx_held_user[k] = vif.tx_tuser[k];
        end
      end else begin
        tx_held[k] = 1'b0;
        gap_run[k]++;
        if (vif.tx_tready[k] && tx_in_packet[k] && tx_mode[k] == MODE_DATA && tx_packet[k] != null &&
            !remap_paused[k] && remapped_whole(tx_packet[k], k) && one_alternate(k, now)) begin
          remap_paused[k] = 1'b1;
          fail($sformatf("tx%0d tvalid low with tready high %0d bytes into %s, complete at its first beat in cycle %0d and sent on the alternate link of its remapped queue",
                         k, tx_offset[k], tx_packet[k].describe(), tx_packet[k].present_cycle));
        end
        // tvalid may fall only inside a packet whose words are still arriving (cut-through)
        arriving = 1'b0;
        if (tx_in_packet[k] && tx_packet[k] != null) arriving = !stored(tx_packet[k], now);
        if (idle_watch && vif.tx_tready[k] && arriving) tx_ready_idle_arriving[k]++;
        if (remap_watch && vif.tx_tready[k] && !arriving && tx_in_packet[k] && tx_packet[k] != null &&
            tx_packet[k].out_link != tx_packet[k].normal_link) begin
          if (remap_idle[k] == 0)
            note($sformatf("tx%0d tvalid low with tready high, %0d bytes into %s sent remapped, received in cycles %0d to %0d",
                           k, tx_offset[k], tx_packet[k].describe(), tx_packet[k].accept_cycle,
                           tx_packet[k].end_cycle));
          remap_idle[k]++;
        end
        if (remap_watch && k == remap_to && vif.tx_tready[k] && !tx_in_packet[k] &&
            remap_backlog(k, now)) begin
          if (remap_wait[k] == 0)
            note($sformatf("tx%0d tvalid low with tready high between packets while a stored packet remapped from link %0d waits",
                           k, remap_from));
          remap_wait[k]++;
        end
        if (idle_watch && vif.tx_tready[k] && !arriving &&
            (backlog(k, now) || (tx_in_packet[k] && tx_packet[k] != null))) begin
          if (tx_ready_idle[k] == 0) begin
            // described inside an if, because the simulator evaluates both arms of a conditional
            // that calls a method, also on a null packet
            where = "no packet";
            if (tx_in_packet[k] && tx_packet[k] != null)
              where = $sformatf("%s, received in cycles %0d to %0d", tx_packet[k].describe(),
                                tx_packet[k].accept_cycle, tx_packet[k].end_cycle);
            note($sformatf("tx%0d tvalid low with tready high and stored packets, %0d bytes into %s; last 16 cycles, newest right: tvalid %b tready %b",
                           k, tx_offset[k], where, {tx_valid_history[k][14:0], 1'b0},
                           {tx_ready_history[k][14:0], 1'b1}));
          end
          tx_ready_idle[k]++;
          if (tx_in_packet[k]) tx_ready_idle_inside[k]++;
        end
      end
      tx_valid_history[k] = {tx_valid_history[k][14:0], vif.tx_tvalid[k] === 1'b1};
      tx_ready_history[k] = {tx_ready_history[k][14:0], vif.tx_tready[k] === 1'b1};
    endfunction

    // every word of a packet is in the buffer a while after its last beat was taken
    function bit stored(bap_packet packet, longint now);
      return packet.end_cycle != 0 && now - packet.end_cycle > 2 * LATENCY_LIMIT;
    endfunction

    // The ingress has written every word and link entry of a packet by 44 cycles after its last
    // beat, so a packet shown later than that was complete when it started.
    localparam int COMPLETE_AFTER = 44;

    function bit remapped_whole(bap_packet packet, int k);
      return packet.out_link == k && k == packet.alt_link && k != packet.normal_link &&
             packet.end_cycle != 0 && packet.present_cycle > packet.end_cycle + COMPLETE_AFTER;
    endfunction

    // reads for remapped queues of two alternates take turns on a bank, so the rule needs one alternate
    function bit one_alternate(int k, longint now);
      foreach (test_packets[i]) begin
        bap_packet other;
        other = test_packets[i];
        if (other.kind == KIND_DATA && other.accepted && !other.delivered && other.alternate_valid &&
            other.alt_link != k && model.link_could_be(other.normal_link, 1'b0, now - START_WINDOW, now))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // a packet for link k that is stored and not yet shown
    function bit backlog(int k, longint now);
      foreach (test_packets[i])
        if (test_packets[i].kind == KIND_DATA && test_packets[i].normal_link == k &&
            !test_packets[i].presented && stored(test_packets[i], now))
          return 1'b1;
      return 1'b0;
    endfunction

    // a stored packet of a queue remapped from link remap_from to link k, not yet shown
    function bit remap_backlog(int k, longint now);
      foreach (test_packets[i])
        if (test_packets[i].kind == KIND_DATA && test_packets[i].normal_link == remap_from &&
            test_packets[i].alt_link == k && !test_packets[i].presented &&
            stored(test_packets[i], now))
          return 1'b1;
      return 1'b0;
    endfunction

    function void tx_first(int k, longint now);
      byte unsigned first [8];
      int count;
      int header;
      int unsigned serial;
      int channel;
      bap_packet packet;
      count = beat_bytes(k);
      for (int i = 0; i < 8; i++) first[i] = vif.tx_tdata[k][8*i +: 8];
      tx_collect[k].clear();
      tx_packet[k] = null;
      tx_offset[k] = 0;
      tx_mode[k] = MODE_IGNORE;
      tx_in_packet[k] = 1'b1;
      tx_started[k] = 1'b0;
      tx_user[k] = vif.tx_tuser[k];
      gap_credit_plenty[k] = 1'b0;
      if (k < 5 && first[0][7] == 1'b0) begin
        if (k < 2) begin
          tx_mode[k] = MODE_FEEDBACK;
          feedback_start[k] = now;
          feedback_started[k]++;
          if (!link_state[k] && model.link_settled_down(k, now))
            fail($sformatf("own feedback PDU on tx%0d while link %0d is down", k, k));
        end
        else fail($sformatf("control PDU (byte 0 %02h) on tx%0d", first[0], k));
        return;
      end
      header = k < 5 ? 3 : 0;
      if (count < header + 4) begin
        tx_mode[k] = MODE_SHORT;
        return;
      end
      serial = {first[header+3], first[header+2], first[header+1], first[header]};
      if (!by_serial.exists(serial)) begin
        if (k == 5 && first[0] == 8'h00)
          fail($sformatf("tx5 sent a packet that no ingress offered, with a control header %h",
                         vif.tx_tdata[k]));
        else
          fail($sformatf("tx%0d sent a packet that no ingress offered (first beat %h)", k,
                         vif.tx_tdata[k]));
        return;
      end
      packet = by_serial[serial];
      if (packet.presented) begin
        fail($sformatf("%s appeared a second time, on tx%0d", packet.describe(), k));
        return;
      end
      if (packet.outcome inside {OUTCOME_MISS, OUTCOME_DROP, OUTCOME_MALFORMED, OUTCOME_LOST})
        fail($sformatf("%s left on tx%0d but should have been %s", packet.describe(), k,
                       outcome_name(packet.outcome)));
      channel = model.allowed_channel(packet, k, now);
      if (channel < 0) begin
        fail($sformatf("%s first shown on tx%0d at cycle %0d (accepted at %0d); allowed: tx%0d while up%s%s",
                       packet.describe(), k, now, packet.accept_cycle, packet.normal_link,
                       packet.alternate_valid ?
                       $sformatf(", tx%0d while tx%0d is down", packet.alt_link, packet.normal_link) : "",
                       model.link_could_be(k, 1'b1, now - START_WINDOW, now) ? "" :
                       $sformatf("; tx%0d was down throughout cycles %0d to %0d", k, now - START_WINDOW, now)));
      end else begin
        if (vif.tx_tuser[k] != 5'(channel))
          fail($sformatf("%s on tx%0d carries TUSER %0d, expected %0d", packet.describe(), k,
                         vif.tx_tuser[k], channel));
        gap_credit_plenty[k] = k < 2 || k > 4 ||
                               (model.credit_known[k][channel] &&
                                now > model.credit_settle[k][channel] + START_WINDOW + gap_finish &&
                                model.credit[k][channel] >= packet.cells() + 16);
        if (k >= 2 && k <= 4) begin
          if (!model.credit_start(k, channel, packet.cells(), now))
            fail($sformatf("%s started on tx%0d channel %0d without credit", packet.describe(),
                           k, channel));
          credit_busy_until[k][channel] = now + packet.out_beats(k) + START_WINDOW;
        end
      end
      packet.presented = 1'b1;
      packet.present_cycle = now;
      packet.out_link = k;
      tx_packet[k] = packet;
      tx_mode[k] = MODE_DATA;
      presented_now.push_back(packet);
    endfunction

    function void tx_accept(int k, longint now);
      int count;
      int index;
      bap_packet packet;
      byte unsigned value;
      count = beat_bytes(k);
      if (vif.tx_tlast[k]) begin
        if (count == 0 || vif.tx_tkeep[k] != 8'((16'h1 << count) - 1))
          fail($sformatf("tx%0d last beat has tkeep %b", k, vif.tx_tkeep[k]));
      end else if (vif.tx_tkeep[k] != 8'hFF) begin
        fail($sformatf("tx%0d beat inside a packet has tkeep %b", k, vif.tx_tkeep[k]));
      end
      if (vif.tx_tuser[k] != tx_user[k])
        fail($sformatf("tx%0d TUSER changed from %0d to %0d inside a packet", k, tx_user[k],
                       vif.tx_tuser[k]));
      if (tx_mode[k] == MODE_DATA) begin
        packet = tx_packet[k];
        if (!tx_started[k]) begin
          packet.out_first_cycle = now;
          if (latency_on && now - packet.accept_cycle > latency_max)
            latency_max = int'(now - packet.accept_cycle);
        end
        for (int i = 0; i < count; i++) begin
          index = tx_offset[k] + i;
          if (index >= packet.out_length(k)) begin
            fail($sformatf("%s on tx%0d is longer than %0d bytes", packet.describe(), k,
                           packet.out_length(k)));
            tx_mode[k] = MODE_IGNORE;
            break;
          end
          value = packet.out_byte(k, index);
          if (vif.tx_tdata[k][8*i +: 8] != value) begin
            fail($sformatf("%s on tx%0d byte %0d is %02h, expected %02h", packet.describe(), k,
                           index, vif.tx_tdata[k][8*i +: 8], value));
            tx_mode[k] = MODE_IGNORE;
            break;
          end
        end
        tx_offset[k] += count;
        if (vif.tx_tlast[k] && tx_mode[k] == MODE_DATA) begin
          if (tx_offset[k] != packet.out_length(k))
            fail($sformatf("%s on tx%0d ended after %0d bytes, expected %0d", packet.describe(),
                           k, tx_offset[k], packet.out_length(k)));
          else begin
            packet.delivered = 1'b1;
            packet.out_last_cycle = now;
            tx_delivered[k]++;
          end
        end
      end else if (tx_mode[k] != MODE_IGNORE) begin
        for (int i = 0; i < count; i++) tx_collect[k].push(vif.tx_tdata[k][8*i +: 8]);
      end
      tx_started[k] = 1'b1;
      if (vif.tx_tlast[k]) begin
        gap_after_beat[k] = 1'b1;
        gap_last_out[k] = now;
        if (tx_mode[k] == MODE_FEEDBACK) own_feedback_end(k, now);
        if (tx_mode[k] == MODE_SHORT) short_end(k, now);
        tx_in_packet[k] = 1'b0;
      end
    endfunction

    function void own_feedback_end(int k, longint now);
      string problem;
      if (model.fb_period == 0 && now > fb_allowed_until)
        fail($sformatf("own feedback PDU on tx%0d while FB_PERIOD is 0", k));
      if (model.fb_mask[k] == 0 && now > fb_allowed_until)
        fail($sformatf("own feedback PDU on tx%0d while FB_MASK%0d is 0", k, k));
      if (tx_user[k] != model.fb_channel && now > fb_allowed_until)
        fail($sformatf("own feedback PDU on tx%0d has TUSER %0d, FB_CHANNEL is %0d", k,
                       tx_user[k], model.fb_channel));
      problem = model.check_own_feedback(k, tx_collect[k].items, fb_free_high, fb_free_low);
      if (problem != "" && now > fb_allowed_until) fail($sformatf("tx%0d: %s", k, problem));
      feedback_count[k]++;
    endfunction

    function void short_end(int k, longint now);
      bap_packet packet;
      if (short_expect[k].size() == 0) begin
        fail($sformatf("tx%0d sent a %0d-byte packet that no ingress offered", k,
                       tx_collect[k].size()));
        return;
      end
      packet = short_expect[k].pop();
      packet.presented = 1'b1;
      packet.present_cycle = now;
      packet.out_link = k;
      if (tx_collect[k].size() != packet.out_length(k)) begin
        fail($sformatf("%s on tx%0d has %0d bytes, expected %0d", packet.describe(), k,
                       tx_collect[k].size(), packet.out_length(k)));
        return;
      end
      for (int i = 0; i < tx_collect[k].size(); i++)
        if (tx_collect[k].at(i) != packet.out_byte(k, i)) begin
          fail($sformatf("%s on tx%0d byte %0d is %02h, expected %02h", packet.describe(), k, i,
                         tx_collect[k].at(i), packet.out_byte(k, i)));
          return;
        end
      if (tx_user[k] != 5'(packet.normal_channel))
        fail($sformatf("%s on tx%0d has TUSER %0d, expected %0d", packet.describe(), k,
                       tx_user[k], packet.normal_channel));
      packet.delivered = 1'b1;
      packet.out_last_cycle = now;
      tx_delivered[k]++;
    endfunction

    // packets of one flow start in the order they arrived, and after a change of link the
    // first packet on the new link starts only after the last beat on the old one
    function void order_check();
      foreach (presented_now[i]) begin
        bap_packet packet;
        bap_packet leader;
        packet = presented_now[i];
        if (packet.flow < 0 || !flow_max.exists(packet.flow)) continue;
        leader = flow_leader[packet.flow];
        if (packet.flow_seq < flow_max[packet.flow])
          fail($sformatf("%s (number %0d of its flow) shown on tx%0d at cycle %0d, after %s (number %0d) on tx%0d at cycle %0d",
                         packet.describe(), packet.flow_seq, packet.out_link, packet.present_cycle,
                         leader.describe(), flow_max[packet.flow], leader.out_link,
                         leader.present_cycle));
        else if (leader.out_link != packet.out_link && !leader.delivered)
          fail($sformatf("%s shown on tx%0d at cycle %0d before the last beat of %s, an earlier packet of its queue, on tx%0d",
                         packet.describe(), packet.out_link, packet.present_cycle, leader.describe(),
                         leader.out_link));
      end
      foreach (presented_now[i]) begin
        bap_packet packet;
        packet = presented_now[i];
        if (packet.flow < 0) continue;
        if (!flow_max.exists(packet.flow) || packet.flow_seq > flow_max[packet.flow]) begin
          flow_max[packet.flow] = packet.flow_seq;
          flow_leader[packet.flow] = packet;
        end
      end
    endfunction

    // tvalid gap bounds of the egresses

    // a run of cycles with tvalid low inside a data packet ends now
    function void gap_inside(int k, longint now);
      bap_packet packet;
      longint first_low;
      longint last_low;
      if (tx_mode[k] != MODE_DATA || tx_packet[k] == null) return;
      packet = tx_packet[k];
      if (packet.end_cycle == 0) return;
      first_low = now - gap_run[k];
      last_low = now - 1;
      if (!gap_links_ok(first_low - gap_finish, now)) return;
      gap_inside_judged++;
      if (gap_log)
        note($sformatf("gap inside tx%0d %0d cycles, from %0d to %0d after the last beat entered, %s",
                       k, gap_run[k], first_low - packet.end_cycle, last_low - packet.end_cycle,
                       packet.describe()));
      if (first_low > packet.end_cycle + gap_finish && gap_run[k] > gap_inside_max)
        gap_inside_max = gap_run[k];
      if (gap_run[k] > gap_inside_any_max) begin
        gap_inside_any_max = gap_run[k];
        gap_inside_late_max = int'(last_low - packet.end_cycle);
      end
      if (gap_run[k] > gap_read && last_low > packet.end_cycle + gap_finish) begin
        gap_misses++;
        fail($sformatf("tx%0d tvalid low for %0d cycles inside %s, up to %0d cycles after its last beat entered (bounds %0d cycles, or until %0d cycles after the last beat)",
                       k, gap_run[k], packet.describe(), last_low - packet.end_cycle, gap_read,
                       gap_finish));
      end
    endfunction

    // the state of a link did not change, or may not have, between the two cycles
    function bit link_steady(int link, longint from_cycle, longint to_cycle);
      if (link < 0) return 1'b1;
      return !(model.link_could_be(link, 1'b0, from_cycle, to_cycle) &&
               model.link_could_be(link, 1'b1, from_cycle, to_cycle));
    endfunction

    // the bounds are given for at most one link down at a time
    function bit gap_links_ok(longint from_cycle, longint to_cycle);
      int down;
      down = 0;
      for (int l = 0; l < NUM_LINKS; l++) down += int'(model.link_could_be(l, 1'b0, from_cycle, to_cycle));
      return down <= 1;
    endfunction

    // an earlier packet that could have gone ahead on link k, or that holds the queue on another link
    function bit gap_waited_on(int k, bap_packet packet);
      foreach (test_packets[i]) begin
        bap_packet other;
        other = test_packets[i];
        if (other == packet || other.kind != KIND_DATA) continue;
        if (!other.presented && other.accept_cycle < packet.accept_cycle &&
            (other.normal_link == k || other.alt_link == k || other.second_link == k))
          return 1'b1;
        if (other.presented && other.queue == packet.queue && other.out_link != k &&
            (!other.delivered || other.out_last_cycle >= packet.accept_cycle))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // a data packet starts now, after the last beat of the packet before it on the same link
    function void gap_between(int k, longint now);
      bap_packet packet;
      int gap;
      longint from_cycle;
      if (tx_mode[k] != MODE_DATA || tx_packet[k] == null) return;
      packet = tx_packet[k];
      gap = int'(now - gap_last_out[k] - 1);
      if (packet.end_cycle == 0 || packet.end_cycle + gap_finish > gap_last_out[k]) return;
      if (!gap_credit_plenty[k] || packet.second_link >= 0) return;
      from_cycle = packet.accept_cycle - START_WINDOW;
      if (!link_steady(k, from_cycle, now) || !link_steady(packet.normal_link, from_cycle, now) ||
          !link_steady(packet.alt_link, from_cycle, now) || !gap_links_ok(from_cycle, now))
        return;
      if (gap_waited_on(k, packet)) return;
      gap_between_judged++;
      if (gap_log)
        note($sformatf("gap between on tx%0d %0d cycles before %s, stored %0d cycles before the last beat",
                       k, gap, packet.describe(), gap_last_out[k] - packet.end_cycle));
      if (gap > gap_between_max) gap_between_max = gap;
      if (gap > gap_next) begin
        gap_misses++;
        fail($sformatf("tx%0d tvalid low for %0d cycles before %s, whose last beat entered %0d cycles before the packet ahead of it ended (bound %0d cycles)",
                       k, gap, packet.describe(), gap_last_out[k] - packet.end_cycle, gap_next));
      end
    endfunction

    function void gap_summary();
      note($sformatf("gap bounds: %0d runs inside and %0d between packets judged; inside after completion longest %0d cycles (bound %0d); inside longest %0d cycles, ending %0d cycles after the last beat entered (bound %0d, or until %0d); between longest %0d cycles (bound %0d); %0d misses",
                     gap_inside_judged, gap_between_judged, gap_inside_max, gap_read,
                     gap_inside_any_max, gap_inside_late_max, gap_read, gap_finish,
                     gap_between_max, gap_next, gap_misses));
    endfunction

    // bus master

    // the master runs on hclk edges from the module, so that it samples the
    // slave before the edge updates it; tasks only post a request and wait
    function void hclk_edge();
      logic ready;
      logic response;
      logic [31:0] data;
      ready = vif.ahb_hreadyout;
      response = vif.ahb_hresp;
      data = vif.ahb_hrdata;
      irq_sampled = vif.ahb_irq;
      if (fabric_watch) begin
        if (ready !== 1'b1 || response !== 1'b0)
          fail($sformatf("during hresetn hreadyout is %b and hresp %b", ready, response));
        if (irq_sampled !== 1'b0) fail("ahb_irq is high during hresetn");
      end
      case (ahb_phase)
        0: begin
          if (ahb_op == OP_NONE) return;
          if (ahb_op == OP_TRANSFER && !ahb_op_release && !vif.hresetn) begin
            ahb_result_aborted = 1'b1;
            ahb_finish();
            return;
          end
          if (ahb_op == OP_TRANSFER && !ahb_op_release && ready !== 1'b1)
            fail("ahb_hreadyout is low with no transfer in progress");
          if (ahb_op == OP_TRANSFER && ahb_op_write && ahb_op_address == REG_LINK_UP)
            link_write_start(ahb_op_wdata[5:0]);
          if (ahb_op_release) begin
            vif.hresetn_release = 1'b1;
            if (release_packet != null) rx_pending[release_packet.ingress].push_first(release_packet);
            release_packet = null;
          end
          vif.ahb_hsel_next = 1'b1;
          vif.ahb_haddr_next = ahb_op_address;
          vif.ahb_htrans_next = ahb_op_trans;
          vif.ahb_hwrite_next = ahb_op_write;
          vif.ahb_hsize_next = ahb_op_size;
          vif.other_slave_wait_next = ahb_op_hold_off;
          ahb_address_cycle = cycle;
          ahb_address_time = $realtime;
          ahb_phase = 1;
        end
        1: begin
          vif.ahb_hsel_next = 1'b0;
          vif.ahb_htrans_next = 2'b00;
          vif.other_slave_wait_next = 1'b0;
          vif.ahb_hwdata_next = ahb_op_wdata;
          if (ahb_op == OP_TRANSFER) begin
            ahb_phase = 2;
            ahb_waits = 0;
            ahb_last_response = 1'b0;
            ahb_last_ready = 1'b1;
          end else begin
            ahb_phase = 3;
            ahb_waits = 3;
          end
        end
        2: begin
          if (!vif.hresetn) begin
            ahb_result_aborted = 1'b1;
            ahb_finish();
          end else if (ready === 1'b1) begin
            ahb_result_data = data;
            ahb_result_error = response;
            if (response && !(ahb_last_response && !ahb_last_ready))
              fail($sformatf("AHB ERROR at %04h without its first cycle (hresp high, hreadyout low)",
                             ahb_op_address));
            if (!response && ahb_last_response)
              fail($sformatf("AHB OKAY at %04h after hresp went high", ahb_op_address));
            if (!response && (ahb_op_address < REG_ROUTE || ahb_op_address >= REG_MAP + 16'h0800) &&
                core_period > 0.942 && core_period < 0.944 && (ahb_waits < 5 || ahb_waits > 7))
              fail($sformatf("register access to %04h took %0d wait states", ahb_op_address,
                             ahb_waits));
            ahb_finish();
          end else begin
            ahb_last_response = response;
            ahb_last_ready = ready;
            ahb_waits++;
            if (ahb_waits > AHB_TIMEOUT) begin
              fail($sformatf("AHB access to %04h never completed", ahb_op_address));
              ahb_result_aborted = 1'b1;
              ahb_finish();
            end
          end
        end
        default: begin
          if (ready !== 1'b1 || response !== 1'b0)
            fail($sformatf("%s transfer at %04h got hreadyout %b and hresp %b",
                           ahb_op_hold_off ? "a held-off" : (ahb_op_trans == 2'b01 ? "a BUSY" :
                           (ahb_op_trans == 2'b00 ? "an IDLE" : "a refused")),
                           ahb_op_address, ready, response));
          ahb_waits--;
          if (ahb_waits == 0) ahb_finish();
        end
      endcase
    endfunction

    // a LINK_UP write can take effect in any core cycle of its data phase, so each change stays
    // open from the address phase until the response
    function void link_write_start(logic [5:0] value);
      link_write_open = link_state ^ value;
      for (int k = 0; k < NUM_LINKS; k++)
        if (link_write_open[k]) model.link_change(k, value[k], cycle, LINK_OPEN);
      link_state = value;
    endfunction

    function void ahb_finish();
      ahb_op = OP_NONE;
      ahb_phase = 0;
      ahb_done = 1'b1;
    endfunction

    task ahb_run(int op, bit with_release, logic [1:0] trans, bit hold_off, bit write,
                 logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                 output logic [31:0] rdata, output bit error, output bit aborted);
      while (ahb_busy) @(posedge vif.hclk);
      ahb_busy = 1'b1;
      ahb_op_release = with_release;
      ahb_op_trans = trans;
      ahb_op_hold_off = hold_off;
      ahb_op_write = write;
      ahb_op_address = address;
      ahb_op_wdata = wdata;
      ahb_op_size = size;
      ahb_result_data = '0;
      ahb_result_error = 1'b0;
      ahb_result_aborted = 1'b0;
      ahb_done = 1'b0;
      ahb_op = op;
      while (!ahb_done) @(posedge vif.hclk);
      rdata = ahb_result_data;
      error = ahb_result_error;
      aborted = ahb_result_aborted;
      ahb_busy = 1'b0;
    endtask

    task ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                    input logic [2:0] size, output logic [31:0] rdata, output bit error,
                    output bit aborted);
      ahb_run(OP_TRANSFER, 1'b0, 2'b10, 1'b0, write, address, wdata, size, rdata, error, aborted);
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] value);
      bit error;
      bit aborted;
      ahb_access(1'b0, address, '0, 3'd2, value, error, aborted);
      if (error || aborted) fail($sformatf("read of %04h ended with %s", address,
                                           aborted ? "no response" : "ERROR"));
    endtask

    task reg_expect(input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s (%04h) reads %08h, expected %08h", what, address, value & mask,
                       expected & mask));
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] value);
      bit error;
      bit aborted;
      logic [31:0] unused;
      int index;
      // the write takes effect in some core cycle between its address phase and the end of its
      // data phase, so a credit is open from here until the response
      if (address >= REG_CREDIT && address < REG_CREDIT + 4 * 96) begin
        index = (address - REG_CREDIT) / 4;
        model.credit_forget(2 + index / 32, index % 32, cycle);
      end
      ahb_access(1'b1, address, value, 3'd2, unused, error, aborted);
      for (int k = 0; k < NUM_LINKS; k++)
        if (link_write_open[k]) model.link_settle(k, cycle + 2);
      link_write_open = '0;
      if (error || aborted) begin
        fail($sformatf("write of %08h to %04h ended with %s", value, address,
                       aborted ? "no response" : "ERROR"));
        return;
      end
      case (address)
        REG_OWN_ADDR: model.own_addr = value[9:0];
        REG_RESERVE: begin
          fb_allowed_until = cycle + 2 * model.fb_period + 200;
          model.reserve = int'(value[8:0]);
        end
        REG_FB_PERIOD: begin
          if (model.fb_period != 0) fb_allowed_until = cycle + 2 * model.fb_period + 200;
          model.fb_period = value[15:0];
        end
        REG_FB_CHANNEL: begin
          fb_allowed_until = cycle + 2 * model.fb_period + 200;
          model.fb_channel = value[4:0];
        end
        REG_FB_MASK0, REG_FB_MASK1: begin
          fb_allowed_until = cycle + 2 * model.fb_period + 200;
          model.fb_mask[address == REG_FB_MASK1] = value;
        end
        default: ;
      endcase
      if (address >= REG_QUEUE_CFG && address < REG_QUEUE_CFG + 4 * num_queues)
        model.write_queue_cfg((address - REG_QUEUE_CFG) / 4, value);
      if (address >= REG_CREDIT && address < REG_CREDIT + 4 * 96) begin
        index = (address - REG_CREDIT) / 4;
        model.credit_write(2 + index / 32, index % 32, int'(value[11:0]), cycle);
      end
      if (address >= REG_ROUTE && address < REG_ROUTE + 16'h0800)
        model.write_route((address - REG_ROUTE) / 8, ((address - REG_ROUTE) / 4) % 2, value);
      if (address >= REG_MAP && address < REG_MAP + 16'h0800)
        model.write_map_word((address - REG_MAP) / 8, ((address - REG_MAP) / 4) % 2, value);
    endtask

    // reads and writes of FB_MASK0, so that a write cut by a reset could be replayed
    task ahb_background_loop();
      logic [31:0] value;
      bit error;
      bit aborted;
      int count;
      count = 0;
      while (ahb_background) begin
        count++;
        ahb_access(count % 2 == 0, REG_FB_MASK0, 32'(count), 3'd2, value, error, aborted);
        if (aborted) @(posedge vif.hclk);
        else if (error) ahb_background_errors++;
        else ahb_background_okays++;
      end
    endtask

    // configuration helpers

    task set_route(logic [19:0] rid, int way, int next_hop, int alternate,
                             bit alternate_valid);
      logic [7:0] set;
      set = route_set(rid);
      reg_write(REG_ROUTE + 16'(8 * set + 4 * way),
                route_entry(1'b1, rid, next_hop, alternate, alternate_valid));
    endtask

    task set_map(int ingress, int channel, int next_hop, int queue, bit valid);
      logic [63:0] entry;
      int address;
      address = 32 * ingress + channel;
      entry = model.map_with(model.map[address], next_hop, valid, queue);
      reg_write(REG_MAP + 16'(8 * address), entry[31:0]);
      reg_write(REG_MAP + 16'(8 * address + 4), entry[63:32]);
    endtask

    task set_map_entry(int ingress, int channel, logic [63:0] entry);
      int address;
      address = 32 * ingress + channel;
      reg_write(REG_MAP + 16'(8 * address), entry[31:0]);
      reg_write(REG_MAP + 16'(8 * address + 4), entry[63:32]);
    endtask

    task set_queue(int queue, int egress, int channel, int alt_channel, int limit);
      reg_write(REG_QUEUE_CFG + 16'(4 * queue), queue_cfg_word(egress, channel, alt_channel, limit));
    endtask

    task set_credit(int link, int channel, int value);
      reg_write(REG_CREDIT + 16'(4 * (32 * (link - 2) + channel)), 32'(value));
    endtask

    task expect_credit(int link, int channel, int value);
      reg_expect(REG_CREDIT + 16'(4 * (32 * (link - 2) + channel)), 32'(value), 32'hFFF,
                 $sformatf("CREDIT[%0d][%0d]", link, channel));
    endtask

    // a flow: ingress and channel, through route rid and the queue to its egress
    task connect(int ingress, int channel, logic [19:0] rid, int queue);
      bap_packet probe;
      probe = data_pdu(0, ingress, channel, rid[19:10], rid[9:0], 64);
      probe.ingress = ingress;
      model.lookup(probe);
      if (probe.next_hop < 0) begin
        fail($sformatf("bench setup: routing ID %05h has no route", rid));
        return;
      end
      set_map(ingress, channel, probe.next_hop, queue, 1'b1);
    endtask

    function logic [19:0] rid_of(int index);
      return {10'(10'h040 + 10'(index * 37)), 10'(10'h011 + 10'(index * 91))};
    endfunction

    // traffic helpers

    function bap_packet make_packet(int ingress, int channel, logic [19:0] rid,
                                              int pdu_bytes);
      bap_packet packet;
      packet = data_pdu(next_serial, ingress, channel, rid[19:10], rid[9:0], pdu_bytes);
      next_serial++;
      packet.reserved_bits = 3'(rng.next());
      return packet;
    endfunction

    task send(bap_packet packet);
      rx_pending[packet.ingress].push(packet);
    endtask

    task send_data(int ingress, int channel, logic [19:0] rid, int pdu_bytes);
      send(make_packet(ingress, channel, rid, pdu_bytes));
    endtask

    task send_feedback(int ingress, int channels [$], int unsigned sizes [$]);
      byte unsigned body [$];
      foreach (channels[i]) feedback_entry(body, channels[i], sizes[i]);
      send(control_pdu(ingress, TYPE_FEEDBACK, body, 3'(rng.next()), rng.range(0, 31)));
    endtask

    task send_credit(int ingress, int channel, int cells);
      int channels [$];
      int unsigned sizes [$];
      channels.push_back(channel);
      sizes.push_back(cells * CELL_BYTES + rng.range(0, 127));
      send_feedback(ingress, channels, sizes);
    endtask

    task send_link_event(int ingress, logic [3:0] control_type);
      byte unsigned body [$];
      send(control_pdu(ingress, control_type, body, 3'(rng.next()), rng.range(0, 31)));
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    function bit sources_idle();
      for (int k = 0; k < NUM_LINKS; k++)
        if (rx_pending[k].size() != 0 || rx_current[k] != null) return 1'b0;
      return 1'b1;
    endfunction

    function int undelivered_required();
      int count;
      count = 0;
      foreach (test_packets[i])
        if (test_packets[i].kind == KIND_DATA && test_packets[i].outcome == OUTCOME_DELIVER &&
            !test_packets[i].delivered)
          count++;
      return count;
    endfunction

    // waits until the sources are empty, every required packet has left and
    // the egresses have been idle for a while
    task wait_quiet(int quiet, int timeout, string what);
      longint start;
      bit busy;
      start = cycle;
      forever begin
        @(posedge vif.core_clk);
        busy = !sources_idle() || undelivered_required() != 0;
        for (int k = 0; k < NUM_LINKS; k++) busy |= tx_in_packet[k];
        if (!busy && cycle - tx_last_activity > quiet && cycle - start > quiet) break;
        if (cycle - start > timeout) begin
          fail($sformatf("%s: traffic did not drain in %0d cycles (%0d required packets missing)",
                         what, timeout, undelivered_required()));
          report_missing(8);
          break;
        end
      end
    endtask

    // for packets that are meant to stay queued
    task wait_sent(int quiet);
      while (!sources_idle()) @(posedge vif.core_clk);
      wait_cycles(quiet);
    endtask

    task wait_link_sent(int k, int quiet);
      while (rx_pending[k].size() != 0 || rx_current[k] != null) @(posedge vif.core_clk);
      wait_cycles(quiet);
    endtask

    // one packet, looked up before the next table write
    task send_one(int ingress, int channel, logic [19:0] rid, int pdu_bytes);
      bap_packet packet;
      packet = make_packet(ingress, channel, rid, pdu_bytes);
      send(packet);
      wait_accepted(packet, 500, "single packet");
      wait_cycles(LATENCY_LIMIT + 5);
    endtask

    task wait_accepted_first(bap_packet packet, int timeout, string what);
      longint start;
      start = cycle;
      while (!packet.accepted) begin
        @(posedge vif.core_clk);
        if (cycle - start > timeout) begin
          fail($sformatf("%s: rx%0d did not take the first beat of %s within %0d cycles", what,
                         packet.ingress, packet.describe(), timeout));
          break;
        end
      end
    endtask

    task wait_accepted(bap_packet packet, int timeout, string what);
      longint start;
      start = cycle;
      while (packet.end_cycle == 0 || !packet.accepted) begin
        @(posedge vif.core_clk);
        if (cycle - start > timeout) begin
          fail($sformatf("%s: rx%0d did not take %s within %0d cycles", what, packet.ingress,
                         packet.describe(), timeout));
          break;
        end
      end
    endtask

    function void report_missing(int limit);
      int shown;
      shown = 0;
      foreach (test_packets[i]) begin
        if (shown >= limit) break;
        if (test_packets[i].kind == KIND_DATA && test_packets[i].outcome == OUTCOME_DELIVER &&
            !test_packets[i].delivered) begin
          $display("  missing: %s, accepted at cycle %0d, normal tx%0d", test_packets[i].describe(),
                   test_packets[i].accept_cycle, test_packets[i].normal_link);
          shown++;
        end
      end
    endfunction

    task clear_counters();
      reg_write(REG_DISCARD, 0);
      for (int k = 0; k < NUM_LINKS; k++) begin
        reg_write(REG_DROP_ADMIT + 16'(4 * k), 0);
        reg_write(REG_DROP_MISS + 16'(4 * k), 0);
        reg_write(REG_DROP_ABORT + 16'(4 * k), 0);
        reg_write(REG_CTRL_RX + 16'(4 * k), 0);
        reg_write(REG_MALFORMED + 16'(4 * k), 0);
      end
    endtask

    // every offered packet is accounted for, by delivery or by a counter
    task check_outcomes(string what);
      int miss [NUM_LINKS];
      int malformed [NUM_LINKS];
      int control [NUM_LINKS];
      int dropped [NUM_LINKS];
      int dropped_min [NUM_LINKS];
      int dropped_total;
      int counted_total;
      logic [31:0] admit;
      logic [31:0] abort;
      logic [31:0] value;
      logic [31:0] discard;
      bap_packet packet;
      for (int k = 0; k < NUM_LINKS; k++) begin
        miss[k] = 0;
        malformed[k] = 0;
        control[k] = 0;
        dropped[k] = 0;
        dropped_min[k] = 0;
      end
      dropped_total = 0;
      foreach (test_packets[i]) begin
        packet = test_packets[i];
        if (!packet.accepted) continue;
        if (packet.kind == KIND_CONTROL) begin
          control[packet.ingress]++;
          continue;
        end
        case (packet.outcome)
          OUTCOME_MALFORMED: malformed[packet.ingress]++;
          OUTCOME_MISS: miss[packet.ingress]++;
          OUTCOME_DELIVER:
            if (!packet.delivered)
              fail($sformatf("%s: %s was never delivered", what, packet.describe()));
          OUTCOME_DROP: begin
            dropped[packet.ingress]++;
            dropped_min[packet.ingress]++;
          end
          OUTCOME_MAY_DROP, OUTCOME_DISCARD: if (!packet.delivered) dropped[packet.ingress]++;
          default: ;
        endcase
        if (packet.oversize()) malformed[packet.ingress]++;
        if (packet.outcome != OUTCOME_LOST && packet.presented && !packet.delivered)
          fail($sformatf("%s: %s started on tx%0d but never finished", what, packet.describe(),
                         packet.out_link));
      end
      reg_read(REG_DISCARD, discard);
      counted_total = int'(discard[15:0]);
      if (!discard_possible && discard[15:0] != 0)
        fail($sformatf("%s: DISCARD is %0d, expected 0", what, discard[15:0]));
      for (int k = 0; k < NUM_LINKS; k++) begin
        reg_read(REG_DROP_ADMIT + 16'(4 * k), admit);
        reg_read(REG_DROP_ABORT + 16'(4 * k), abort);
        reg_expect(REG_DROP_MISS + 16'(4 * k), miss[k], 32'hFFFF,
                   $sformatf("%s: DROP_MISS[%0d]", what, k));
        reg_expect(REG_MALFORMED + 16'(4 * k), malformed[k], 32'hFFFF,
                   $sformatf("%s: MALFORMED[%0d]", what, k));
        reg_expect(REG_CTRL_RX + 16'(4 * k), control[k], 32'hFFFF,
                   $sformatf("%s: CTRL_RX[%0d]", what, k));
        if (!abort_possible && abort[15:0] != 0)
          fail($sformatf("%s: DROP_ABORT[%0d] is %0d at a load that cannot exhaust the buffer",
                         what, k, abort[15:0]));
        if (int'(admit[15:0]) < dropped_min[k])
          fail($sformatf("%s: DROP_ADMIT[%0d] is %0d, at least %0d packets had to be dropped",
                         what, k, admit[15:0], dropped_min[k]));
        if (!discard_possible && int'(admit[15:0]) + int'(abort[15:0]) != dropped[k])
          fail($sformatf("%s: rx%0d lost %0d packets but DROP_ADMIT + DROP_ABORT = %0d + %0d",
                         what, k, dropped[k], admit[15:0], abort[15:0]));
        counted_total += int'(admit[15:0]) + int'(abort[15:0]);
        dropped_total += dropped[k];
      end
      if (discard_possible && counted_total != dropped_total)
        fail($sformatf("%s: %0d packets lost, counters (drops and DISCARD) count %0d", what,
                       dropped_total, counted_total));
      reg_expect(REG_FREE_CELLS, idle_free, 32'h1FF, $sformatf("%s: FREE_CELLS when idle", what));
      reg_expect(REG_FREE_DESC, NUM_DESC - num_queues, 32'hFF,
                 $sformatf("%s: FREE_DESC when idle", what));
      for (int q = 0; q < num_queues; q++) begin
        reg_read(REG_QUEUE_STAT + 16'(4 * q), value);
        if (value[16:0] != 0)
          fail($sformatf("%s: QUEUE_STAT[%0d] is %08h when idle", what, q, value));
      end
      note($sformatf("%s: %0d packets checked, %0d dropped and counted", what, test_packets.size(),
                     dropped_total));
      clear_counters();
      test_packets.delete();
    endtask

    // reset and start-up

    task reset_agents();
      for (int k = 0; k < NUM_LINKS; k++) begin
        rx_pending[k].clear();
        rx_current[k] = null;
        rx_offset[k] = 0;
        vif.rx_tvalid_next[k] = 1'b0;
        tx_in_packet[k] = 1'b0;
        tx_held[k] = 1'b0;
        short_expect[k].clear();
      end
      fb_pend_link.delete();
      fb_pend_channel.delete();
      fb_pend_value.delete();
      fb_pend_apply.delete();
      fb_pend_first.delete();
    endtask

    task wait_table_clear();
      logic [31:0] value;
      int polls;
      polls = 0;
      forever begin
        reg_read(REG_STATUS, value);
        if (value[0]) break;
        polls++;
        if (polls > 100) begin
          fail("STATUS[0] never reported the table clear as done");
          break;
        end
      end
    endtask

    task discover();
      logic [31:0] value;
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_read(REG_FREE_DESC, value);
      num_queues = NUM_DESC - int'(value[7:0]);
      if (num_queues < 24 || num_queues > 40) begin
        fail($sformatf("FREE_DESC reads %0d after reset, so NUM_QUEUES would be %0d", value[7:0],
                       num_queues));
        num_queues = 32;
      end
      model.num_queues = num_queues;
      reg_read(REG_FREE_CELLS, value);
      idle_free = int'(value[8:0]);
      fb_free_high = idle_free;
      note($sformatf("NUM_QUEUES %0d, FREE_CELLS %0d after reset", num_queues, idle_free));
    endtask

    task power_up();
      vif.core_rst_n = 1'b0;
      vif.hresetn = 1'b0;
      core_in_reset = 1'b1;
      core_reset_from = 0;
      repeat (8) @(posedge vif.hclk);
      monitor_on = 1'b1;
      @(posedge vif.hclk);
      vif.hresetn_release = 1'b1;
      #0.37;
      vif.core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      model.reset(cycle);
      link_state = 6'h3F;
      repeat (5) @(posedge vif.hclk);
      wait_table_clear();
      discover();
    endtask

    // core reset alone; the sources drop what they were sending
    task core_reset_begin();
      vif.core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_reset_from = cycle;
      for (int k = 0; k < NUM_LINKS; k++) source_enable[k] = 1'b0;
      foreach (test_packets[i])
        if (test_packets[i].kind == KIND_DATA && !test_packets[i].delivered)
          test_packets[i].outcome = OUTCOME_LOST;
      for (int k = 0; k < NUM_LINKS; k++) begin
        for (int i = 0; i < rx_pending[k].size(); i++) begin
          bap_packet waiting;
          waiting = rx_pending[k].at(i);
          waiting.outcome = OUTCOME_LOST;
        end
        if (rx_current[k] != null) rx_current[k].outcome = OUTCOME_LOST;
      end
      test_packets.delete();
      reset_agents();
    endtask

    task core_reset_end();
      vif.core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      model.reset(cycle);
      link_state = 6'h3F;
      for (int k = 0; k < NUM_LINKS; k++) source_enable[k] = 1'b1;
    endtask

    // common topology: route i leads to link i with link (i ^ 1) as alternate on
    // the parents, queue 4k + c carries channel c of egress k

    task standard_routes();
      for (int e = 0; e < 5; e++)
        set_route(rid_of(e), 0, e, e < 2 ? 1 - e : 0, e < 2);
      set_route(rid_of(5), 0, 5, 0, 1'b0);
    endtask

    // three more routes to each egress, so that the rebuilt headers differ on every link
    logic [19:0] extra_rid [NUM_LINKS][3];

    task extra_routes();
      bit used [256];
      logic [19:0] rid;
      for (int s = 0; s < 256; s++) used[s] = 1'b0;
      for (int e = 0; e < NUM_LINKS; e++)
        for (int j = 0; j < 3; j++) begin
          rid = rid_of(e) ^ {10'(3 * j + 1), 10'(8 * j + 8 + e)};
          while (used[route_set(rid)] || rid[19:10] == model.own_addr) rid = rid + 20'h00401;
          used[route_set(rid)] = 1'b1;
          extra_rid[e][j] = rid;
          set_route(rid, 1, e, e < 2 ? 1 - e : 0, e < 2);
        end
    endtask

    function logic [19:0] any_rid(int egress);
      int pick;
      pick = rng.range(0, 3);
      return pick == 3 ? rid_of(egress) : extra_rid[egress][pick];
    endfunction

    task standard_queue(int egress, int slot);
      set_queue(4 * egress + slot, egress, 8 + slot + egress, 16 + slot + egress, 256);
    endtask

    task child_credit_all(int value);
      for (int k = 2; k <= 4; k++)
        for (int slot = 0; slot < 4; slot++) begin
          set_credit(k, 8 + slot + k, value);
        end
    endtask

    // throughput runs

    task test_throughput(int pdu_bytes, int window, string figure);
      int egress;
      int per_link;
      int beats;
      int channel;
      longint start;
      real share;
      real lowest;
      int lowest_port;
      standard_routes();
      extra_routes();
      for (int k = 0; k < NUM_LINKS; k++) begin
        egress = (k + 1) % NUM_LINKS;
        standard_queue(egress, 0);
        standard_queue(egress, 1);
        connect(k, 2 * k, rid_of(egress), 4 * egress);
        connect(k, 2 * k + 1, rid_of(egress), 4 * egress + 1);
      end
      reg_write(REG_OWN_ADDR, 32'(rid_of(5) >> 10));
      child_credit_all(4095);
      beats = (pdu_bytes + 7) / 8;
      per_link = (300 + window + 60) / beats;
      start = cycle + 20;
      for (int k = 0; k < NUM_LINKS; k++) begin
        egress = (k + 1) % NUM_LINKS;
        for (int i = 0; i < per_link; i++) begin
          bap_packet packet;
          channel = 2 * k + int'(rng.chance(50));
          packet = make_packet(k, channel, any_rid(egress), pdu_bytes);
          packet.send_at = start;
          send(packet);
        end
      end
      wait_cycles(320);
      measure_cycles = 0;
      for (int i = 0; i < 2 * NUM_LINKS; i++) measure_beats[i] = 0;
      measure_on = 1'b1;
      $display("FIGURE %s_from_ns %0.1f", figure, $realtime);
      wait_cycles(window);
      measure_on = 1'b0;
      $display("FIGURE %s_to_ns %0.1f", figure, $realtime);
      lowest = 100.0;
      lowest_port = 0;
      for (int i = 0; i < 2 * NUM_LINKS; i++) begin
        share = 100.0 * real'(measure_beats[i]) / real'(measure_cycles);
        if (share < lowest) begin
          lowest = share;
          lowest_port = i;
        end
      end
      note($sformatf("lowest port %s%0d moved %0d beats in %0d cycles",
                     lowest_port < NUM_LINKS ? "rx" : "tx", lowest_port % NUM_LINKS,
                     measure_beats[lowest_port], measure_cycles));
      $display("FIGURE %s %0.2f", figure, lowest);
      wait_quiet(100, 4000, figure);
      check_outcomes(figure);
      if (ft_beats == 0) fail("the feedthrough moved no beat");
    endtask

    // lone packets from every link to every other link

    task test_latency();
      bap_packet packet;
      bap_packet second;
      int first_ingress;
      int second_ingress;
      int egress;
      int sizes [3] = '{64, 72, 1500};
      standard_routes();
      for (int e = 0; e < NUM_LINKS; e++) begin
        standard_queue(e, 0);
        for (int i = 0; i < NUM_LINKS; i++) if (i != e) connect(i, e, rid_of(e), 4 * e);
      end
      child_credit_all(4095);
      latency_on = 1'b1;
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < NUM_LINKS; i++)
          for (int e = 0; e < NUM_LINKS; e++) begin
            if (i == e) continue;
            if (round == 2 && e != (i + 3) % NUM_LINKS) continue;
            packet = make_packet(i, e, rid_of(e), sizes[round]);
            send(packet);
            wait_cycles(rng.range(0, 1));
            wait_quiet(8, 3000, "latency");
            if (packet.delivered && packet.out_first_cycle - packet.accept_cycle > LATENCY_LIMIT)
              fail($sformatf("%s left tx%0d %0d cycles after its first beat was accepted",
                             packet.describe(), e, packet.out_first_cycle - packet.accept_cycle));
          end
      latency_on = 1'b0;
      $display("FIGURE first_beat_cycles %0d", latency_max);
      check_outcomes("latency");
      latency_sizes();

      // cut-through through every queue, four queues to a link in turn
      for (int q = 0; q < num_queues; q++) begin
        egress = (q / 4) % NUM_LINKS;
        set_queue(q, egress, 8 + q % 4 + egress, 16 + q % 4 + egress, 256);
        for (int i = 0; i < NUM_LINKS; i++) begin
          if (i == egress) continue;
          connect(i, 16 + q % 4, rid_of(egress), q);
        end
        for (int i = 0; i < NUM_LINKS; i++) begin
          if (i == egress) continue;
          packet = make_packet(i, 16 + q % 4, rid_of(egress), 1500);
          send(packet);
          wait_quiet(8, 3000, "latency per queue");
          if (packet.delivered && packet.out_first_cycle - packet.accept_cycle > LATENCY_LIMIT)
            fail($sformatf("%s left tx%0d from queue %0d %0d cycles after its first beat was accepted",
                           packet.describe(), egress, q, packet.out_first_cycle - packet.accept_cycle));
        end

        // a second packet of the queue, still arriving slowly when the first ends, follows at
        // once and catches up with its ingress
        second_ingress = q % NUM_LINKS == egress ? (q + 1) % NUM_LINKS : q % NUM_LINKS;
        first_ingress = (second_ingress + 1) % NUM_LINKS;
        if (first_ingress == egress) first_ingress = (first_ingress + 1) % NUM_LINKS;
        packet = make_packet(first_ingress, 16 + q % 4, rid_of(egress), 300);
        packet.send_at = cycle + 2;
        send(packet);
        second = make_packet(second_ingress, 16 + q % 4, rid_of(egress), 600);
        second.send_at = cycle + 6;
        send(second);
        rx_gap_percent[second_ingress] = 50;
        rx_inner_gaps[second_ingress] = 1'b1;
        wait_quiet(8, 3000, "latency behind a packet");
        rx_gap_percent[second_ingress] = 0;
        rx_inner_gaps[second_ingress] = 1'b0;
        if (second.delivered && second.out_first_cycle > packet.out_last_cycle + LATENCY_LIMIT)
          fail($sformatf("%s left tx%0d %0d cycles after %s of the same queue ended",
                         second.describe(), egress, second.out_first_cycle - packet.out_last_cycle,
                         packet.describe()));
        if (second.delivered && second.out_first_cycle > second.end_cycle)
          fail($sformatf("bench setup: %s had arrived completely before it left tx%0d",
                         second.describe(), egress));
      end
      check_outcomes("latency per queue");
    endtask

    // lone packets of every size up to a little over one cell. A PDU of up to 35 bytes, whose
    // payload fits in two words, is sent from every ingress to every egress, with the pairs
    // turning with the size, and a longer one over one pair, also in turn. The cycle parity of
    // the first beat alternates, since the banks alternate between writes and reads.
    task latency_sizes();
      localparam int SHORT_MAX = 35;
      localparam int SIZE_MAX = 136;
      bap_packet packet;
      int pair;
      int egress;
      int waited;
      int size_low [SIZE_MAX + 1];
      int size_high [SIZE_MAX + 1];
      int first;
      pair = 1;
      for (int size = 1; size <= SIZE_MAX; size++) begin
        size_low[size] = 0;
        size_high[size] = 0;
        for (int i = 0; i < NUM_LINKS; i++) begin
          if (size <= SHORT_MAX) begin
            egress = (i + 1 + size % (NUM_LINKS - 1)) % NUM_LINKS;
          end else begin
            if (i != pair / NUM_LINKS) continue;
            egress = pair % NUM_LINKS;
          end
          while (cycle % 2 != longint'((i + size) % 2)) @(posedge vif.core_clk);
          packet = make_packet(i, egress, rid_of(egress), size);
          send(packet);
          wait_quiet(8, 3000, "latency by size");
          if (!packet.delivered) continue;
          // the bench sees a beat at the edge after the one that presents it
          waited = int'(packet.present_cycle - 1 - packet.accept_cycle);
          if (size_low[size] == 0 || waited < size_low[size]) size_low[size] = waited;
          if (waited > size_high[size]) size_high[size] = waited;
          if (waited > LATENCY_LIMIT)
            fail($sformatf("%s was presented on tx%0d %0d cycles after the edge that accepted its first beat",
                           packet.describe(), egress, waited));
        end
        if (size > SHORT_MAX) begin
          pair = (pair + 1) % (NUM_LINKS * NUM_LINKS);
          while (pair / NUM_LINKS == pair % NUM_LINKS) pair = (pair + 1) % (NUM_LINKS * NUM_LINKS);
        end
      end

      // runs of sizes with the same range
      first = 4;
      for (int size = 5; size <= SIZE_MAX + 1; size++)
        if (size > SIZE_MAX || size_low[size] != size_low[first] || size_high[size] != size_high[first]) begin
          note($sformatf("first beat of %0d to %0d bytes after %0d to %0d cycles", first, size - 1,
                         size_low[first], size_high[first]));
          first = size;
        end
      check_outcomes("latency by size");
    endtask

    // Lone packets of a remapped queue. The failed link's queue is empty and none of its packets
    // is held or being sent, so the first-beat limit holds on the alternate as on an idle block.
    // Each size goes in both bank phases, from each ingress that is neither link of the pair.
    int remap_failed [3] = '{0, 3, 5};
    int remap_alternate [3] = '{1, 5, 2};
    int remap_sizes [6] = '{20, 40, 64, 72, 136, 1500};

    task remap_latency();
      bap_packet packet;
      int failed;
      int alternate;
      int senders [$];
      int ingress;
      int waited;
      int longest [3];
      standard_routes();
      child_credit_all(4095);
      foreach (remap_failed[j]) begin
        failed = remap_failed[j];
        alternate = remap_alternate[j];
        longest[j] = 0;
        senders.delete();
        for (int k = 0; k < NUM_LINKS; k++) if (k != failed && k != alternate) senders.push_back(k);
        standard_queue(failed, 0);
        set_route(rid_of(failed), 0, failed, alternate, 1'b1);
        if (alternate >= 2 && alternate <= 4) set_credit(alternate, 16 + failed, 4095);
        foreach (senders[i]) connect(senders[i], 24, rid_of(failed), 4 * failed);
        reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << failed));
        wait_cycles(10);
        foreach (remap_sizes[s])
          for (int phase = 0; phase < 2; phase++) begin
            ingress = senders[(2 * s + phase) % senders.size()];
            while (cycle % 2 != longint'(phase)) @(posedge vif.core_clk);
            packet = make_packet(ingress, 24, rid_of(failed), remap_sizes[s]);
            send(packet);
            wait_quiet(8, 3000, "lone packets of a remapped queue");
            if (!packet.delivered) continue;
            if (packet.out_link != alternate)
              fail($sformatf("bench setup: %s left on tx%0d, expected the alternate tx%0d",
                             packet.describe(), packet.out_link, alternate));
            // the bench sees a beat at the edge after the one that presents it
            waited = int'(packet.present_cycle - 1 - packet.accept_cycle);
            if (waited > longest[j]) longest[j] = waited;
            if (waited > LATENCY_LIMIT)
              fail($sformatf("%s of the queue remapped from link %0d was presented on tx%0d %0d cycles after the edge that accepted its first beat",
                             packet.describe(), failed, alternate, waited));
          end
        reg_write(REG_LINK_UP, 32'h3F);
        set_route(rid_of(failed), 0, failed, failed < 2 ? 1 - failed : 0, failed < 2);
      end
      note($sformatf("lone packets of a remapped queue presented at most %0d, %0d and %0d cycles after their first beat, from links 0, 3 and 5 on tx1, tx5 and tx2",
                     longest[0], longest[1], longest[2]));
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("lone packets of a remapped queue");
    endtask

    // Lone packets of 44 to 64 bytes (three and four words) into a remapped queue, each from a
    // random ingress after a random wait, so that the first word falls on either bank phase. The
    // first beat is judged against the figure of the open item remapped_first_beat, counted to the
    // edge that takes it. Packets of 65 to 80 bytes wait a cycle longer for their start check and
    // are left out.
    localparam int REMAP_FIRST_BEAT_LIMIT = 19;
    int remap_first_sizes [5] = '{44, 49, 53, 58, 64};

    task test_remap_first_beat();
      bap_packet packet;
      int failed;
      int alternate;
      int senders [$];
      int taken;
      int longest [5];
      standard_routes();
      child_credit_all(4095);
      foreach (longest[s]) longest[s] = 0;
      foreach (remap_failed[j]) begin
        failed = remap_failed[j];
        alternate = remap_alternate[j];
        senders.delete();
        for (int k = 0; k < NUM_LINKS; k++) if (k != failed && k != alternate) senders.push_back(k);
        standard_queue(failed, 0);
        set_route(rid_of(failed), 0, failed, alternate, 1'b1);
        if (alternate >= 2 && alternate <= 4) set_credit(alternate, 16 + failed, 4095);
        foreach (senders[i]) connect(senders[i], 24, rid_of(failed), 4 * failed);
        reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << failed));
        wait_cycles(10);
        for (int round = 0; round < 4; round++)
          foreach (remap_first_sizes[s]) begin
            wait_cycles(rng.range(0, 3));
            packet = make_packet(senders[rng.range(0, senders.size() - 1)], 24, rid_of(failed),
                                 remap_first_sizes[s]);
            send(packet);
            wait_quiet(8, 3000, "first beat of a lone packet in a remapped queue");
            if (!packet.delivered) continue;
            if (packet.out_link != alternate)
              fail($sformatf("bench setup: %s left on tx%0d, expected the alternate tx%0d",
                             packet.describe(), packet.out_link, alternate));
            taken = int'(packet.out_first_cycle - packet.accept_cycle);
            if (taken > longest[s]) longest[s] = taken;
            if (taken > REMAP_FIRST_BEAT_LIMIT)
              fail($sformatf("%s of the queue remapped from link %0d had its first beat taken on tx%0d %0d cycles after its first beat was accepted (limit %0d)",
                             packet.describe(), failed, alternate, taken, REMAP_FIRST_BEAT_LIMIT));
          end
        reg_write(REG_LINK_UP, 32'h3F);
        set_route(rid_of(failed), 0, failed, failed < 2 ? 1 - failed : 0, failed < 2);
      end
      foreach (remap_first_sizes[s])
        note($sformatf("lone %0d-byte packets of a remapped queue: first beat taken after at most %0d cycles",
                       remap_first_sizes[s], longest[s]));
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("first beat of a lone packet in a remapped queue");
    endtask

    // random gaps on all twelve ports

    task gaps_phase(string what, int rx_gaps, bit inner, int idle_max, int ready,
                              bit random_egress, int count);
      int egress;
      for (int k = 0; k < NUM_LINKS; k++) begin
        rx_gap_percent[k] = rx_gaps;
        rx_inner_gaps[k] = inner;
        rx_idle_max[k] = idle_max;
        tx_ready_percent[k] = ready;
        rx_stalls[k] = 0;
      end
      for (int k = 0; k < NUM_LINKS; k++)
        for (int i = 0; i < count; i++) begin
          egress = random_egress ? rng.range(0, 5) : (k + 2) % NUM_LINKS;
          if (egress == k) egress = (k + 3) % NUM_LINKS;
          send_data(k, egress, rid_of(egress), rng.range(64, 300));
        end
      wait_quiet(60, 20000, what);
      for (int k = 0; k < NUM_LINKS; k++) begin
        tx_ready_percent[k] = 100;
        rx_gap_percent[k] = 0;
        rx_idle_max[k] = 0;
      end
    endtask

    task idle_watch_start();
      for (int k = 0; k < NUM_LINKS; k++) begin
        tx_ready_idle[k] = 0;
        tx_ready_idle_inside[k] = 0;
        tx_ready_idle_arriving[k] = 0;
      end
      idle_watch = 1'b1;
    endtask

    task idle_watch_end(string what);
      idle_watch = 1'b0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (tx_ready_idle[k] != 0)
          fail($sformatf("%s: tx%0d left tvalid low in %0d cycles (%0d inside a stored packet, %0d between packets) with tready high and stored packets for it",
                         what, k, tx_ready_idle[k], tx_ready_idle_inside[k],
                         tx_ready_idle[k] - tx_ready_idle_inside[k]));
        if (tx_ready_idle_arriving[k] != 0)
          note($sformatf("%s: tx%0d tvalid low in %0d cycles with tready high inside packets still arriving",
                         what, k, tx_ready_idle_arriving[k]));
      end
    endtask

    task test_gaps();
      standard_routes();
      for (int e = 0; e < NUM_LINKS; e++) begin
        standard_queue(e, 0);
        for (int i = 0; i < NUM_LINKS; i++) if (i != e) connect(i, e, rid_of(e), 4 * e);
      end
      child_credit_all(4095);

      // cut-through packets with gaps inside, stored packets queued behind them
      idle_watch_start();
      gaps_phase("tvalid gaps", 35, 1'b1, 0, 100, 1'b0, 14);
      idle_watch_end("tvalid gaps");
      for (int k = 0; k < NUM_LINKS; k++)
        if (rx_stalls[k] != 0)
          fail($sformatf("rx%0d held tready low for %0d cycles with beats offered at light load", k,
                         rx_stalls[k]));
      check_outcomes("tvalid gaps");

      // random tready against a backlog on every egress, which the buffer holds
      for (int k = 0; k < NUM_LINKS; k++) begin
        tx_ready_percent[k] = 70;
        for (int i = 0; i < 40; i++)
          send_data(k, (k + 2) % NUM_LINKS, rid_of((k + 2) % NUM_LINKS), rng.range(64, 300));
      end
      wait_cycles(500);
      idle_watch_start();
      wait_cycles(500);
      idle_watch_end("tready gaps");
      wait_quiet(60, 20000, "tready gaps");
      for (int k = 0; k < NUM_LINKS; k++) tx_ready_percent[k] = 100;
      check_outcomes("tready gaps");

      default_outcome = OUTCOME_MAY_DROP;
      gaps_phase("gaps on both sides", 30, 1'b1, 6, 60, 1'b1, 14);
      check_outcomes("gaps on both sides");
      default_outcome = OUTCOME_DELIVER;
    endtask

    // many links into one egress

    int probe_from [4] = '{3, 4, 5, 0};

    task test_incast();
      int sizes [4] = '{1500, 9000, 1500, 1500};
      int from [4] = '{0, 1, 2, 3};
      int to [4] = '{2, 3, 3, 2};
      bap_packet big [4];
      bap_packet packet;
      bap_packet feedback_packets [2];
      int channels [$];
      int unsigned amounts [$];
      longint start;
      logic [31:0] admit;
      logic [31:0] abort;
      logic [31:0] free_value;
      int drops;
      int aborts;
      int aborts_before;

      standard_routes();
      standard_queue(0, 0);
      for (int k = 1; k <= 4; k++) connect(k, 1, rid_of(0), 0);
      default_outcome = OUTCOME_MAY_DROP;
      abort_possible = 1'b1;
      start = cycle + 10;
      for (int k = 1; k <= 4; k++)
        for (int i = 0; i < 4; i++) begin
          packet = make_packet(k, 1, rid_of(0), sizes[(i + k) % 4]);
          packet.send_at = start;
          send(packet);
        end
      wait_quiet(100, 40000, "incast into tx0");
      check_outcomes("incast into tx0");

      // four jumbo packets towards children without credit
      standard_queue(2, 1);
      standard_queue(3, 1);
      for (int i = 0; i < 4; i++) connect(from[i], 2, rid_of(to[i]), 4 * to[i] + 1);
      set_credit(2, 8 + 1 + 2, 0);
      set_credit(3, 8 + 1 + 3, 0);
      start = cycle + 10;
      for (int i = 0; i < 4; i++) begin
        big[i] = make_packet(from[i], 2, rid_of(to[i]), 9000);
        big[i].send_at = start;
        send(big[i]);
      end
      for (int i = 0; i < 4; i++) wait_accepted(big[i], 6000, "jumbo packets without credit");
      wait_cycles(50);
      for (int k = 0; k < 2; k++) begin
        channels.delete();
        amounts.delete();
        channels.push_back(8 + 1 + 2 + k);
        amounts.push_back(32'h00FF_FFFF);
        send_feedback(2 + k, channels, amounts);
        feedback_packets[k] = rx_pending[2 + k].at(rx_pending[2 + k].size() - 1);
      end
      for (int k = 0; k < 2; k++)
        wait_accepted(feedback_packets[k], 200, "feedback behind a full buffer");
      wait_quiet(100, 20000, "jumbo packets after feedback");
      reg_expect(REG_FREE_CELLS, idle_free, 32'h1FF,
                 "FREE_CELLS on the idle block after the pool ran out");
      drops = 0;
      for (int i = 0; i < 4; i++) if (!big[i].delivered) drops++;
      if (drops == 0)
        fail("four 9,000-byte packets were all delivered, but they need more cells than exist");

      // traffic must flow again
      default_outcome = OUTCOME_DELIVER;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 3; j++) send_data(from[i], 2, rid_of(to[i]), 1500);
      wait_quiet(100, 20000, "traffic after the jumbo packets");
      default_outcome = OUTCOME_MAY_DROP;
      check_outcomes("jumbo packets without credit");

      // packets refused a start with the pool empty, then aborted, on tx4 behind a held one and on tx0
      default_outcome = OUTCOME_DELIVER;
      reg_write(REG_RESERVE, 0);
      standard_queue(4, 1);
      set_credit(4, 8 + 1 + 4, 4095);
      connect(5, 2, rid_of(4), 4 * 4 + 1);
      standard_queue(4, 0);
      set_credit(4, 8 + 4, 4095);
      connect(4, 2, rid_of(4), 4 * 4);
      connect(5, 3, rid_of(0), 0);
      tx_ready_percent[4] = 0;
      send(make_packet(4, 2, rid_of(4), 64));
      set_credit(2, 8 + 1 + 2, 0);
      set_credit(3, 8 + 1 + 3, 0);
      send(make_packet(0, 2, rid_of(2), 15000));
      send(make_packet(1, 2, rid_of(3), 15000));
      wait_sent(40);
      for (int i = 0; i < 60; i++) begin
        reg_read(REG_FREE_CELLS, free_value);
        if (free_value[8:0] == 0) break;
        send(make_packet(i % 2, 2, rid_of(2 + i % 2), 64));
        wait_sent(10);
      end
      default_outcome = OUTCOME_MAY_DROP;
      for (int i = 0; i < 3; i++) begin
        send(make_packet(5, 2, rid_of(4), 1500));
        wait_sent(60);
      end
      for (int i = 0; i < 6; i++) begin
        send(make_packet(5, 3, rid_of(0), 1500));
        wait_sent(60);
      end
      tx_ready_percent[4] = 100;
      reg_write(REG_RESERVE, 16);
      set_credit(2, 8 + 1 + 2, 4095);
      set_credit(3, 8 + 1 + 3, 4095);
      wait_quiet(100, 20000, "aborts with the pool empty");
      check_outcomes("aborts with the pool empty");

      // tx0 at full rate after the aborts
      default_outcome = OUTCOME_DELIVER;
      for (int k = 1; k <= 4; k++)
        for (int j = 0; j < 3; j++) send_data(k, 1, rid_of(0), 1500);
      wait_quiet(100, 20000, "tx0 after the aborts");
      check_outcomes("tx0 after the aborts");

      // with one started packet stalled in progress (R = 1) and FREE_CELLS at 1, a packet is
      // admitted but its ingress gets no new first cell, so the next packet there is dropped
      reg_write(REG_RESERVE, 0);
      set_credit(3, 8 + 1 + 3, 0);
      tx_ready_percent[0] = 0;
      packet = make_packet(1, 1, rid_of(0), 3000);
      send(packet);
      wait_accepted_first(packet, 200, "packet to be stalled");
      while (rx_offset[1] < 400) @(posedge vif.core_clk);
      rx_inner_gaps[1] = 1'b1;
      rx_gap_percent[1] = 100;
      wait_cycles(60);
      default_outcome = OUTCOME_MAY_DROP;
      for (int i = 0; i < 80; i++) begin
        reg_read(REG_FREE_CELLS, free_value);
        if (free_value[8:0] <= 1) break;
        send(make_packet(2, 2, rid_of(3), free_value[8:0] > 16 ? 1500 : 64));
        wait_link_sent(2, 30);
      end
      if (free_value[8:0] != 1)
        fail($sformatf("bench setup: FREE_CELLS is %0d, not 1, with one started packet stalled",
                       free_value[8:0]));
      for (int i = 0; i < 2; i++) begin
        packet = make_packet(2, 2, rid_of(3), 64);
        packet.outcome_fixed = 1'b1;
        packet.outcome = i == 0 ? OUTCOME_DELIVER : OUTCOME_DROP;
        send(packet);
      end
      wait_link_sent(2, 40);
      reg_expect(REG_FREE_CELLS, 1, 32'h1FF, "FREE_CELLS after a refused first cell");

      // with FREE_CELLS at R, a packet at the head of an idle egress is refused its start and is
      // then aborted at its first next cell, before its scheduler may commit it. Two such packets
      // start together, so that the lookup order moves one of them by a cycle.
      for (int e = 1; e < NUM_LINKS; e++) begin
        standard_queue(e, 2);
        if (e >= 2 && e <= 4) set_credit(e, 10 + e, 4095);
        foreach (probe_from[i])
          if (probe_from[i] != e) connect(probe_from[i], 20 + e, rid_of(e), 4 * e + 2);
      end
      foreach (probe_from[i]) begin
        rx_gap_percent[probe_from[i]] = 20;
        rx_inner_gaps[probe_from[i]] = 1'b1;
      end
      aborts_before = 0;
      foreach (probe_from[i]) begin
        reg_read(REG_DROP_ABORT + 16'(4 * probe_from[i]), abort);
        aborts_before += int'(abort[15:0]);
      end
      for (int round = 0; round < 4; round++)
        for (int e = 1; e < NUM_LINKS; e++) begin
          int pair [2];
          int senders [$];
          pair = '{e, e % 5 + 1};
          senders = probe_from.find(x) with (x != pair[0] && x != pair[1]);
          for (int p = 0; p < 2; p++) begin
            packet = make_packet(senders[p], 20 + pair[p], rid_of(pair[p]), 300);
            packet.outcome_fixed = 1'b1;
            packet.outcome = OUTCOME_MAY_DROP;
            packet.send_at = cycle + 4;
            send(packet);
          end
          wait_link_sent(senders[0], 0);
          wait_link_sent(senders[1], 30);
        end
      aborts = 0;
      foreach (probe_from[i]) begin
        reg_read(REG_DROP_ABORT + 16'(4 * probe_from[i]), abort);
        aborts += int'(abort[15:0]);
        rx_gap_percent[probe_from[i]] = 0;
        rx_inner_gaps[probe_from[i]] = 1'b0;
      end
      if (aborts - aborts_before < 10)
        fail($sformatf("bench setup: %0d of 40 packets refused a start were aborted",
                       aborts - aborts_before));

      // the started packet then gets only the cells that its own egress frees
      rx_stalls[1] = 0;
      rx_gap_percent[1] = 0;
      rx_inner_gaps[1] = 1'b0;
      tx_ready_percent[0] = 30;
      wait_link_sent(1, 20);
      if (rx_stalls[1] == 0)
        fail("rx1 never held tready low while its started packet waited for cells");
      reg_read(REG_FREE_CELLS, free_value);
      if (free_value[8:0] > 8)
        fail($sformatf("bench setup: FREE_CELLS is %0d while the started packet ran", free_value[8:0]));
      tx_ready_percent[0] = 100;
      reg_write(REG_RESERVE, 16);
      set_credit(3, 8 + 1 + 3, 4095);
      wait_quiet(100, 20000, "drop for want of a first cell");
      check_outcomes("drop for want of a first cell");

      // heads aborted on child links without credit, taken only after packets held on tx0 reused their cells
      connect(0, 3, rid_of(0), 0);
      connect(4, 3, rid_of(0), 0);
      reg_write(REG_RESERVE, 0);
      for (int round = 0; round < 3; round++) reuse_round(round);
      reg_write(REG_RESERVE, 16);
      default_outcome = OUTCOME_DELIVER;

      for (int round = 0; round < 2; round++) stale_round(round);
      abort_possible = 1'b0;
    endtask

    // After a core reset the bank pointer of ingress k is k, and every word moves it one bank on.
    // Heads aborted on child links without credit then have their first words in known banks, four
    // in each round and each bank once. Packets held on tx0 take the freed cells and write every
    // word of them, and credit returns before tx0 is released. The schedulers read the first words
    // of the aborted heads again, so a bank that also wrote on that read would corrupt a held
    // packet.
    task stale_round(int round);
      int aborted_to [4] = '{2, 3, 2, 3};
      bap_packet aborted [4];
      @(posedge vif.core_clk);
      #0.3;
      core_reset_begin();
      wait_cycles(8);
      core_reset_end();
      wait_cycles(8);
      wait_table_clear();
      standard_routes();
      standard_queue(0, 0);
      standard_queue(2, 1);
      standard_queue(3, 1);
      for (int k = 0; k < NUM_LINKS; k++) connect(k, 3, rid_of(0), 0);
      for (int k = 0; k < 4; k++) begin
        connect(k, 2, rid_of(aborted_to[k]), 4 * aborted_to[k] + 1);
        connect(k, 1, rid_of(0), 0);
      end
      reg_write(REG_RESERVE, 0);
      tx_ready_percent[0] = 100;
      default_outcome = OUTCOME_DELIVER;

      // four words from each of ingresses 0 to 3 put their pointers on banks 4 to 7
      if (round == 0) begin
        for (int k = 0; k < 4; k++) send(make_packet(k, 1, rid_of(0), 3 + 16 * 4));
        wait_quiet(30, 2000, "packets that set the bank pointers");
      end

      tx_ready_percent[0] = 0;
      default_outcome = OUTCOME_MAY_DROP;
      fill_pool(12, "before the packets to be aborted", 131, 4);
      foreach (aborted[k]) begin
        aborted[k] = make_packet(k, 2, rid_of(aborted_to[k]), 9000);
        send(aborted[k]);
      end
      foreach (aborted[k]) wait_accepted(aborted[k], 3000, "packets to be aborted");
      fill_pool(0, "cells of the aborted packets", 131, 0);
      set_credit(2, 8 + 1 + 2, 4095);
      set_credit(3, 8 + 1 + 3, 4095);
      wait_cycles(100);
      tx_ready_percent[0] = 100;
      wait_quiet(100, 20000, "packets in the cells of aborted heads in known banks");
      foreach (aborted[k])
        if (aborted[k].delivered)
          fail($sformatf("%s left, although it could not be stored unstarted",
                         aborted[k].describe()));
      default_outcome = OUTCOME_DELIVER;
      check_outcomes("packets in the cells of aborted heads in known banks");
      reg_write(REG_RESERVE, 16);
    endtask

    // packets held on tx0 take the pool down to the target
    task fill_pool(int target, string what, int short_bytes = 100, int first_sender = -1);
      logic [31:0] free_value;
      int senders [$] = '{0, 4, 5};
      if (first_sender >= 0) begin
        senders.delete();
        for (int k = first_sender; k < NUM_LINKS; k++) senders.push_back(k);
      end
      for (int i = 0; i < 200; i++) begin
        reg_read(REG_FREE_CELLS, free_value);
        if (int'(free_value[8:0]) <= target) return;
        foreach (senders[j])
          send(make_packet(senders[j], 3, rid_of(0),
                           int'(free_value[8:0]) > target + 40 ? 1500 : short_bytes));
        wait_sent(10);
      end
      fail($sformatf("bench setup: %s: FREE_CELLS stays at %0d", what, free_value[8:0]));
    endtask

    task reuse_round(int round);
      int held_from [3] = '{1, 2, 3};
      int held_to [3] = '{3, 3, 2};
      bap_packet held [3];
      set_credit(2, 8 + 1 + 2, 0);
      set_credit(3, 8 + 1 + 3, 0);
      tx_ready_percent[0] = 0;
      default_outcome = OUTCOME_MAY_DROP;
      fill_pool(12, "before the packets to be aborted");

      // a one-word packet moves each bank pointer, so later rounds abort first words in other banks
      if (round > 0) begin
        foreach (held_from[i]) send(make_packet(held_from[i], 1, rid_of(0), 3 + 16));
        wait_sent(10);
      end

      // unstarted, they cannot get the 71 cells they need
      foreach (held_from[i]) begin
        held[i] = make_packet(held_from[i], 2, rid_of(held_to[i]), 9000);
        send(held[i]);
      end
      foreach (held[i]) wait_accepted(held[i], 3000, "packets to be aborted");
      fill_pool(0, "cells of the aborted packets");

      // credit back, the schedulers take and drop the aborted heads
      set_credit(2, 8 + 1 + 2, 4095);
      set_credit(3, 8 + 1 + 3, 4095);
      wait_cycles(100);
      tx_ready_percent[0] = 100;
      wait_quiet(100, 20000, "packets in the cells of aborted heads");
      foreach (held[i])
        if (held[i].delivered)
          fail($sformatf("%s left, although it could not be stored unstarted", held[i].describe()));
      default_outcome = OUTCOME_DELIVER;
      check_outcomes("packets in the cells of aborted heads");
    endtask

    // Two 9,000-byte packets for one stalled egress are both started while they arrive, on a
    // buffer nearly filled by packets held for a child link without credit. The first one comes
    // from that child, with the feedback that returns its credit behind it. Once the egress takes
    // beats again, the packet that it reads must get the cells that it frees and finish, then the
    // second, and the feedback must get through. The credit test ends with these rounds.
    int pair_reserve [2] = '{16, 0};
    int pair_egress [3] = '{0, 1, 5};

    task started_pair_rounds();
      standard_routes();
      foreach (pair_reserve[r]) begin
        started_pair_round(2 + (seed + r) % 3, pair_egress[(seed + 2 * r) % 3],
                           pair_reserve[(seed + r) % 2]);
        if (errors != 0) return;
      end
      stalled_neighbour_round(2 + seed % 3, pair_egress[seed % 3], pair_egress[(seed + 1) % 3],
                              pair_reserve[seed % 2]);
    endtask

    // the pool brought down to about 60 cells by packets held for a child link without credit
    task pool_held_by_child(int child, int reserve);
      logic [31:0] free_value;
      int senders [$];
      standard_queue(child, 0);
      set_credit(child, 8 + child, 0);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != child) begin
          senders.push_back(k);
          connect(k, 3, rid_of(child), 4 * child);
        end
      reg_write(REG_RESERVE, 60);
      default_outcome = OUTCOME_MAY_DROP;
      for (int i = 0; i < 40; i++)
        send(make_packet(senders[i % senders.size()], 3, rid_of(child), rng.range(600, 1500)));
      wait_sent(40);
      reg_read(REG_FREE_CELLS, free_value);
      // admissions on several ingresses at once may overshoot, but the large packets that follow
      // must be admitted and must not fit together
      if (free_value[8:0] < 24 || free_value[8:0] > 61)
        fail($sformatf("bench setup: FREE_CELLS is %0d after filling to a reserve of 60",
                       free_value[8:0]));
      reg_write(REG_RESERVE, reserve);
      default_outcome = OUTCOME_DELIVER;
    endtask

    task started_pair_round(int child, int egress, int reserve);
      bap_packet first;
      bap_packet second;
      bap_packet feedback_packet;
      int second_from;
      longint start;
      logic [31:0] free_value;

      note($sformatf("started pair: child %0d, egress %0d, RESERVE %0d", child, egress, reserve));
      pool_held_by_child(child, reserve);
      standard_queue(egress, 0);
      second_from = egress == 0 ? 1 : 0;
      connect(child, 2, rid_of(egress), 4 * egress);
      connect(second_from, 2, rid_of(egress), 4 * egress);

      // both arrive together against the stalled egress
      tx_ready_percent[egress] = 0;
      first = make_packet(child, 2, rid_of(egress), 9000);
      second = make_packet(second_from, 2, rid_of(egress), 9000);
      send(first);
      send_credit(child, 8 + child, 4095);
      feedback_packet = rx_pending[child].at(rx_pending[child].size() - 1);
      wait_accepted_first(first, 200, "first packet for the stalled egress");
      wait_cycles(20);
      send(second);
      wait_accepted_first(second, 200, "second packet for the stalled egress");
      wait_cycles(2000);
      tx_ready_percent[egress] = 100;

      start = cycle;
      while (!first.delivered && cycle - start < 6000) @(posedge vif.core_clk);
      if (!first.delivered) begin
        reg_read(REG_FREE_CELLS, free_value);
        fail($sformatf("%s, read first on tx%0d, did not finish within 6000 cycles of tready with %s started behind it (FREE_CELLS %0d, RESERVE %0d)",
                       first.describe(), egress, second.describe(), free_value[8:0], reserve));
        return;
      end
      while (!second.delivered && cycle - start < 12000) @(posedge vif.core_clk);
      if (!second.delivered) begin
        fail($sformatf("%s did not finish on tx%0d within 12000 cycles of tready", second.describe(),
                       egress));
        return;
      end
      if (second.out_first_cycle < first.out_last_cycle)
        fail($sformatf("%s began on tx%0d before %s ended", second.describe(), egress,
                       first.describe()));
      wait_accepted(feedback_packet, 2000, "feedback behind the first packet");
      wait_quiet(100, 20000, "held packets after the feedback");
      check_outcomes("two started packets on one egress");
      reg_write(REG_RESERVE, 16);
    endtask

    // Three 9,000-byte packets for one egress and two for another are sent together on the same
    // pool. The second egress stays stalled, and the first must still finish the two that it has
    // started with the cells that it frees. Its third packet is not started while it arrives, so
    // it may be aborted.
    task stalled_neighbour_round(int child, int egress, int stalled, int reserve);
      bap_packet packets [5];
      int senders [$];
      longint start;
      logic [31:0] free_value;

      note($sformatf("stalled neighbour: child %0d, egress %0d, stalled egress %0d, RESERVE %0d",
                     child, egress, stalled, reserve));
      pool_held_by_child(child, reserve);
      standard_queue(egress, 1);
      standard_queue(stalled, 1);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != child) senders.push_back(k);
      foreach (packets[i]) begin
        int to;
        to = i % 2 == 0 ? egress : stalled;
        connect(senders[i], 1, rid_of(to), 4 * to + 1);
        packets[i] = make_packet(senders[i], 1, rid_of(to), 9000);
      end
      packets[4].outcome = OUTCOME_MAY_DROP;
      packets[4].outcome_fixed = 1'b1;
      abort_possible = 1'b1;
      tx_ready_percent[egress] = 0;
      tx_ready_percent[stalled] = 0;
      foreach (packets[i]) begin
        send(packets[i]);
        wait_accepted_first(packets[i], 200, "packets for the two stalled egresses");
        wait_cycles(4);
      end
      wait_cycles(2000);
      tx_ready_percent[egress] = 100;

      start = cycle;
      for (int i = 0; i < 4; i += 2) begin
        while (!packets[i].delivered && cycle - start < 20000) @(posedge vif.core_clk);
        if (!packets[i].delivered) begin
          reg_read(REG_FREE_CELLS, free_value);
          fail($sformatf("%s did not finish on tx%0d within 20000 cycles of tready while tx%0d stayed stalled (FREE_CELLS %0d, RESERVE %0d)",
                         packets[i].describe(), egress, stalled, free_value[8:0], reserve));
          return;
        end
      end
      tx_ready_percent[stalled] = 100;
      set_credit(child, 8 + child, 4095);
      wait_quiet(100, 20000, "packets after the stalled egress resumed");
      check_outcomes("a stalled egress beside one that reads");
      abort_possible = 1'b0;
      reg_write(REG_RESERVE, 16);
    endtask

    // A child link sends two packets back to itself through two queues that share one channel,
    // on a pool held low: a short one, stored, and then a 9,000-byte one with feedback for that
    // channel behind it. A credit of 1 lets the scheduler take both, and the short one, in the
    // lower queue, is announced first and spends it. The long one then waits for credit, but must
    // not hold its ingress while it waits, so the feedback must be taken, and the long one is
    // then delivered or aborted.
    task hairpin_round(int child);
      bap_packet ahead;
      bap_packet behind;
      bap_packet feedback_packet;
      int channel;
      logic [31:0] abort;
      logic [31:0] free_value;

      note($sformatf("hairpin: child %0d, RESERVE 16", child));
      pool_held_by_child(child, 16);
      channel = 8 + 2 + child;
      set_queue(4 * child + 1, child, channel, 16 + 2 + child, 256);
      standard_queue(child, 2);
      connect(child, 1, rid_of(child), 4 * child + 1);
      connect(child, 2, rid_of(child), 4 * child + 2);
      set_credit(child, channel, 0);
      tx_ready_percent[child] = 100;
      abort_possible = 1'b1;

      ahead = make_packet(child, 1, rid_of(child), 200);
      send(ahead);
      wait_accepted(ahead, 400, "short packet sent back to its own link");
      behind = make_packet(child, 2, rid_of(child), 9000);
      behind.outcome = OUTCOME_MAY_DROP;
      behind.outcome_fixed = 1'b1;
      send(behind);
      send_credit(child, channel, 4095);
      feedback_packet = rx_pending[child].at(rx_pending[child].size() - 1);
      wait_accepted_first(behind, 200, "long packet sent back to its own link");
      wait_cycles(20);
      set_credit(child, channel, 1);
      wait_accepted(feedback_packet, 6000, "feedback behind a packet that waits for its credit");
      if (errors != 0) begin
        reg_read(REG_FREE_CELLS, free_value);
        note($sformatf("hairpin: FREE_CELLS %0d, %s", free_value[8:0], behind.describe()));
        return;
      end

      set_credit(child, 8 + child, 4095);
      wait_quiet(100, 20000, "packets after the feedback");
      reg_read(REG_DROP_ABORT + 16'(4 * child), abort);
      if (!behind.delivered && abort[15:0] != 1)
        fail($sformatf("%s neither left tx%0d nor was counted in DROP_ABORT[%0d] (%0d)",
                       behind.describe(), child, child, abort[15:0]));
      check_outcomes("a packet sent back to its own link behind its credit");
      abort_possible = 1'b0;
      reg_write(REG_RESERVE, 16);
    endtask

    task test_hairpin();
      standard_routes();
      hairpin_round(2 + seed % 3);
    endtask

    // credit and descriptor exhaustion

    int from_links [3] = '{0, 1, 5};
    int grants [3] = '{1, 1, 2};
    int queued [24] = '{default: 0};

    task test_credit();
      bap_packet packet;
      bap_packet feedback_packet;
      int held;
      int sent_before;
      int link;
      int channel;
      logic [31:0] value;

      // parent traffic towards a child with no credit
      standard_routes();
      set_queue(0, 2, 6, 7, 256);
      connect(0, 3, rid_of(2), 0);
      set_credit(2, 6, 0);
      held = NUM_DESC - num_queues;
      for (int i = 0; i < 150; i++) begin
        packet = make_packet(0, 3, rid_of(2), 64);
        packet.outcome_fixed = 1'b1;
        packet.outcome = i < held ? OUTCOME_DELIVER : (i < 110 ? OUTCOME_DROP : OUTCOME_MAY_DROP);
        send(packet);
      end
      while (rx_pending[0].size() > 40) @(posedge vif.core_clk);
      if (tx_delivered[2] != 0) fail("packets left on tx2 without credit");
      reg_expect(REG_FREE_DESC, 0, 32'hFF, "FREE_DESC with the queue full");
      sent_before = tx_delivered[2];
      send_credit(2, 6, 10);
      feedback_packet = rx_pending[2].at(0);
      wait_accepted(feedback_packet, 100, "feedback while descriptors are exhausted");
      while (!sources_idle()) @(posedge vif.core_clk);
      wait_cycles(400);
      if (tx_delivered[2] - sent_before != 10)
        fail($sformatf("credit of 10 cells let %0d single-cell packets leave tx2",
                       tx_delivered[2] - sent_before));
      expect_credit(2, 6, 0);
      if (rx_stalls[0] != 0)
        fail($sformatf("rx0 held tready low for %0d cycles (longest %0d) with no started packet",
                       rx_stalls[0], rx_stall_max[0]));
      send_credit(2, 6, 4095);
      wait_quiet(100, 10000, "queue drain after feedback");
      check_outcomes("zero credit under parent traffic");

      // two queues share one link and channel
      set_queue(1, 2, 6, 7, 256);
      connect(1, 3, rid_of(2), 1);
      set_credit(2, 6, 0);
      for (int i = 0; i < 8; i++) send(make_packet(i % 2, 3, rid_of(2), 64));
      wait_sent(100);
      foreach (grants[i]) begin
        sent_before = tx_delivered[2];
        set_credit(2, 6, grants[i]);
        wait_cycles(300);
        if (tx_delivered[2] - sent_before != grants[i])
          fail($sformatf("credit of %0d cells shared by two queues let %0d single-cell packets leave tx2",
                         grants[i], tx_delivered[2] - sent_before));
      end
      set_credit(2, 6, 4095);
      wait_quiet(100, 4000, "shared channel drain");
      check_outcomes("shared channel credit");

      // descriptors run out over many queues
      for (int q = 0; q < 24; q++) begin
        link = 2 + q / 8;
        channel = q % 8;
        set_queue(q, link, channel, channel, 256);
        set_credit(link, channel, 0);
      end
      foreach (from_links[i])
        for (int c = 0; c < 8; c++) begin
          logic [63:0] entry;
          entry = model.map[32 * from_links[i] + c];
          for (int h = 2; h <= 4; h++) entry = model.map_with(entry, h, 1'b1, 8 * (h - 2) + c);
          set_map_entry(from_links[i], c, entry);
        end
      for (int i = 0; i < held - 1; i++) begin
        packet = make_packet(from_links[i % 3], i % 8, rid_of(2 + (i / 8) % 3), 64);
        send(packet);
        queued[8 * ((i / 8) % 3) + i % 8]++;
      end
      queued[13]++;
      wait_sent(100);

      reg_expect(REG_FREE_DESC, 1, 32'hFF, "FREE_DESC with one descriptor left");
      for (int i = 0; i < 3; i++) begin
        packet = make_packet(0, 5, rid_of(3), 64);
        packet.outcome_fixed = 1'b1;
        packet.outcome = i == 0 ? OUTCOME_DELIVER : OUTCOME_DROP;
        send(packet);
        wait_sent(30);
      end
      reg_expect(REG_FREE_DESC, 0, 32'hFF, "FREE_DESC with every descriptor held");
      reg_expect(REG_DROP_ADMIT, 2, 32'hFFFF, "DROP_ADMIT[0] after the last descriptor");

      // release the queues one at a time
      for (int q = 0; q < 24; q++) begin
        sent_before = tx_delivered[2 + q / 8];
        set_credit(2 + q / 8, q % 8, 4095);
        for (int t = 0; t < 1000 && tx_delivered[2 + q / 8] - sent_before < queued[q]; t++)
          @(posedge vif.core_clk);
        wait_cycles(20);
        if (tx_delivered[2 + q / 8] - sent_before != queued[q])
          fail($sformatf("credit on tx%0d channel %0d let %0d packets of queue %0d leave, %0d were queued",
                         2 + q / 8, q % 8, tx_delivered[2 + q / 8] - sent_before, q, queued[q]));
      end
      wait_quiet(100, 10000, "drain of many queues");
      check_outcomes("descriptor exhaustion");

      started_pair_rounds();
      if (errors == 0) hairpin_round(2 + (seed + 1) % 3);
    endtask

    // Turns among queues 4e to 4e + 3 of each egress e, all fed from rx3. Eight packets for queue
    // 4e + 2 against a stopped link leave some waiting in the queue, so the last dequeue on link e
    // serves queue 4e + 2. A long packet for queue 4e on the idle block is then handed over and
    // holds the stopped link while a packet for queue 4e + 3 and then one for 4e + 1 are queued.
    // The handover moves no pointer, so queue 4e + 3 comes first. It also comes first if the
    // scheduler asks before the second packet arrives, so the check does not depend on when it asks.
    task queue_turns();
      bap_packet held;
      bap_packet upper;
      bap_packet lower;
      bap_packet filler [$];
      int failed;
      for (int e = 0; e < NUM_LINKS; e++)
        for (int slot = 0; slot < 4; slot++) begin
          standard_queue(e, slot);
          connect(3, 24 + slot, rid_of(e), 4 * e + slot);
        end
      child_credit_all(4095);
      for (int e = 0; e < NUM_LINKS; e++) begin
        tx_ready_percent[e] = 0;
        for (int i = 0; i < 8; i++) send_data(3, 26, rid_of(e), 64);
        wait_link_sent(3, 40);
        tx_ready_percent[e] = 100;
        wait_quiet(40, 3000, $sformatf("packets of queue %0d", 4 * e + 2));

        tx_ready_percent[e] = 0;
        held = make_packet(3, 24, rid_of(e), 1500);
        send(held);
        wait_link_sent(3, 40);

        // Two packets of a queue remapped from the failed link fill the scheduler, so that lower
        // and upper wait for one choice. Remapped queues take turns on a pointer of their own.
        failed = e == 0 ? 1 : 0;
        if (e >= 2) begin
          set_route(rid_of(failed), 0, failed, e, 1'b1);
          if (e <= 4) set_credit(e, 17 + failed, 4095);
        end
        reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << failed));
        filler.delete();
        for (int i = 0; i < 2; i++) begin
          filler.push_back(make_packet(3, 25, rid_of(failed), 64));
          send(filler[i]);
        end
        wait_link_sent(3, 20);
        lower = make_packet(3, 25, rid_of(e), 64);
        send(lower);
        wait_link_sent(3, 10);
        upper = make_packet(3, 27, rid_of(e), 64);
        send(upper);
        wait_link_sent(3, 20);
        tx_ready_percent[e] = 100;
        wait_quiet(40, 3000, $sformatf("turns on tx%0d", e));
        reg_write(REG_LINK_UP, 32'h3F);
        reg_write(REG_IRQ_STATUS, 32'h3F3F);
        if (e >= 2) set_route(rid_of(failed), 0, failed, failed < 2 ? 1 - failed : 0, failed < 2);
        foreach (filler[i])
          if (filler[i].out_link != e)
            fail($sformatf("bench setup: %s of a queue remapped from link %0d to link %0d left on tx%0d",
                           filler[i].describe(), failed, e, filler[i].out_link));
        if (held.present_cycle > upper.present_cycle || held.present_cycle > lower.present_cycle)
          fail($sformatf("%s, handed over on the idle tx%0d, did not leave first", held.describe(), e));
        if (lower.present_cycle < upper.present_cycle)
          fail($sformatf("%s left tx%0d before %s, though the last dequeue there served queue %0d and a handover moves no pointer",
                         lower.describe(), e, upper.describe(), 4 * e + 2));
      end
      check_outcomes("turns among queues");
    endtask

    // local delivery and uplink with own feedback

    task test_local();
      longint start;
      longint written_from;
      longint written_to;
      int previous;
      int expected;
      bap_packet packet;
      standard_routes();
      standard_queue(5, 0);
      standard_queue(0, 0);
      standard_queue(1, 0);
      queue_turns();
      reg_write(REG_OWN_ADDR, 32'(rid_of(4) >> 10));
      connect(0, 1, rid_of(4), 20);
      connect(1, 1, rid_of(5), 20);
      connect(2, 1, rid_of(0), 0);
      connect(5, 1, rid_of(1), 4);
      reg_write(REG_FB_MASK0, 32'h0000_80F3);
      reg_write(REG_FB_MASK1, 32'h8000_0001);
      reg_write(REG_FB_CHANNEL, 7);
      reg_write(REG_FB_PERIOD, 300);
      fb_free_low = 0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        rx_stalls[k] = 0;
        rx_stall_max[k] = 0;
      end

      // rx0 by the own address and rx1 by route to link 5, rx2 and rx5 uplink
      start = cycle + 10;
      for (int i = 0; i < 70; i++) begin
        packet = make_packet(0, 1, rid_of(4), rng.range(64, 200));
        packet.send_at = start;
        send(packet);
        packet = make_packet(2, 1, rid_of(0), rng.range(64, 200));
        packet.send_at = start;
        send(packet);
        packet = make_packet(5, 1, rid_of(1), rng.range(64, 200));
        packet.send_at = start;
        send(packet);
      end
      wait_quiet(50, 20000, "local and uplink traffic");
      for (int i = 0; i < 20; i++) send_data(1, 1, rid_of(5), rng.range(64, 128));
      wait_quiet(50, 20000, "local traffic by route");
      for (int k = 0; k < NUM_LINKS; k++)
        if (rx_stalls[k] != 0)
          fail($sformatf("rx%0d held tready low for %0d cycles (longest %0d) in local and uplink traffic",
                         k, rx_stalls[k], rx_stall_max[k]));
      if (feedback_count[0] == 0 || feedback_count[1] == 0)
        fail($sformatf("own feedback PDUs under traffic: %0d on tx0, %0d on tx1", feedback_count[0],
                       feedback_count[1]));
      check_outcomes("local and uplink");

      // idle: exact shares and the period
      fb_free_low = idle_free;
      wait_cycles(700);
      feedback_count[0] = 0;
      feedback_count[1] = 0;
      wait_cycles(3000);
      expected = 3000 / 300;
      for (int k = 0; k < 2; k++)
        if (feedback_count[k] < expected - 1 || feedback_count[k] > expected + 1)
          fail($sformatf("%0d own feedback PDUs on tx%0d in 3000 idle cycles with FB_PERIOD 300",
                         feedback_count[k], k));

      // 34 channels reported, so each share is shifted by 6
      reg_write(REG_FB_MASK0, 32'hFFFF_FFFF);
      reg_write(REG_FB_MASK1, 32'h4000_0002);
      wait_cycles(800);
      feedback_count[0] = 0;
      feedback_count[1] = 0;
      wait_cycles(700);
      if (feedback_count[0] == 0 || feedback_count[1] == 0)
        fail($sformatf("own feedback PDUs with 34 channels reported: %0d on tx0, %0d on tx1",
                       feedback_count[0], feedback_count[1]));
      reg_write(REG_FB_MASK0, 32'h0000_80F3);
      reg_write(REG_FB_MASK1, 32'h8000_0001);
      wait_cycles(800);

      // a write to FB_PERIOD restarts the period
      previous = feedback_count[0];
      while (feedback_count[0] == previous) @(posedge vif.core_clk);
      reg_write(REG_FB_PERIOD, 500);
      written_from = ahb_address_cycle;
      written_to = cycle;
      previous = feedback_count[0];
      start = cycle;
      while (feedback_count[0] == previous && cycle - start < 2000) @(posedge vif.core_clk);
      if (feedback_start[0] < written_from + 500 - 2 || feedback_start[0] > written_to + 500 + 20)
        fail($sformatf("first own feedback PDU on tx0 at cycle %0d after FB_PERIOD was written to 500 between cycles %0d and %0d",
                       feedback_start[0], written_from, written_to));

      // none on a parent link that is down
      reg_write(REG_LINK_UP, 32'h3D);
      wait_cycles(600);
      feedback_count[0] = 0;
      feedback_count[1] = 0;
      wait_cycles(1600);
      if (feedback_count[1] != 0) fail("own feedback on tx1 while link 1 is down");
      if (feedback_count[0] < 2) fail($sformatf("%0d own feedback PDUs on tx0 in 1600 cycles with FB_PERIOD 500",
                                                feedback_count[0]));
      reg_write(REG_LINK_UP, 32'h3F);
      reg_write(REG_FB_PERIOD, 300);
      reg_write(REG_FB_MASK1, 0);
      reg_write(REG_RESERVE, 100);
      wait_cycles(800);
      feedback_count[0] = 0;
      feedback_count[1] = 0;
      wait_cycles(1500);
      if (feedback_count[1] != 0) fail("own feedback on tx1 with FB_MASK1 at 0");
      if (feedback_count[0] == 0) fail("no own feedback on tx0 after FB_MASK1 was cleared");
      reg_write(REG_FB_PERIOD, 0);
      wait_cycles(800);
      feedback_count[0] = 0;
      wait_cycles(1000);
      if (feedback_count[0] != 0) fail("own feedback on tx0 with FB_PERIOD at 0");
      reg_write(REG_RESERVE, 16);
      fb_free_low = 0;
      check_outcomes("own feedback");
      test_feedback_stall();
    endtask

    // A one-entry PDU on tx0 is held by tready low for five and a half periods. The PDU
    // that starts in the stall is shown until tready returns, and exactly one more falls due
    // and waits meanwhile, so one PDU starts between the release and the next due time.
    task test_feedback_stall();
      int periods [$];
      int period;
      int channel;
      int seen;
      int after;
      longint first;
      longint stall_end;
      longint next_due;

      periods.push_back(40);
      periods.push_back(rng.range(41, 399));
      periods.push_back(400);
      fb_free_low = idle_free;
      foreach (periods[i]) begin
        period = periods[i];
        channel = rng.range(0, 31);
        reg_write(REG_FB_MASK1, 0);
        reg_write(REG_FB_MASK0, 32'h1 << channel);
        reg_write(REG_FB_PERIOD, period);

        // stall from two cycles after a start, once the period has settled
        wait_cycles(2 * period + 250);
        seen = feedback_started[0];
        while (feedback_started[0] == seen) @(posedge vif.core_clk);
        first = feedback_start[0];
        while (cycle < first + 2) @(posedge vif.core_clk);
        tx_ready_percent[0] = 0;
        stall_end = first + 2 + (11 * period) / 2;
        next_due = first + 6 * period;
        while (cycle < stall_end) @(posedge vif.core_clk);
        seen = feedback_started[0];
        tx_ready_percent[0] = 100;

        // count the starts before the next due time
        while (cycle < next_due - 2) @(posedge vif.core_clk);
        after = feedback_started[0] - seen;
        if (after != 1)
          fail($sformatf("%0d own feedback PDUs started on tx0 between the end of a stall of 5.5 periods at cycle %0d and the next due time at cycle %0d, FB_PERIOD %0d; expected 1",
                         after, stall_end, next_due, period));
        note($sformatf("FB_PERIOD %0d, channel %0d: %0d own feedback PDU after the stall",
                       period, channel, after));
      end
      reg_write(REG_FB_PERIOD, 0);
      reg_write(REG_FB_MASK0, 0);
      wait_cycles(100);
      fb_free_low = 0;
    endtask

    // resets of one domain alone

    task traffic_burst(int count, int pdu_bytes, int skip);
      int egress;
      for (int k = 0; k < NUM_LINKS; k++) begin
        egress = (k + 1) % NUM_LINKS;
        if (egress == skip) continue;
        for (int i = 0; i < count; i++) send_data(k, egress, rid_of(egress), pdu_bytes);
      end
    endtask

    task reset_topology();
      int egress;
      standard_routes();
      for (int k = 0; k < NUM_LINKS; k++) begin
        egress = (k + 1) % NUM_LINKS;
        standard_queue(egress, 0);
        connect(k, egress, rid_of(egress), 4 * egress);
      end
      connect(2, 3, rid_of(3), 12);
      child_credit_all(4095);
    endtask

    task test_resets();
      longint ft_during_reset;
      bap_packet first_data;
      bap_packet first_feedback;
      bap_packet packet;
      logic [31:0] value;
      bit error;
      bit aborted;
      int waits;
      int channels [$];
      int unsigned amounts [$];

      reset_topology();
      reg_write(REG_OWN_ADDR, 10'h2A5);
      reg_write(REG_FB_CHANNEL, 5'h0C);
      for (int k = 0; k < NUM_LINKS; k++) rx_idle_max[k] = 8;

      // core reset in the middle of traffic, with register reads going on
      traffic_burst(40, 160, -1);
      ahb_background = 1'b1;
      fork
        ahb_background_loop();
      join_none
      wait_cycles(500);
      #0.21;
      core_reset_begin();
      ft_during_reset = ft_beats;
      note("core reset asserted");
      repeat (6) @(posedge vif.hclk);
      ahb_background_errors = 0;
      ahb_background_okays = 0;
      repeat (30) @(posedge vif.hclk);
      ahb_background = 1'b0;
      while (ahb_busy) @(posedge vif.hclk);
      if (ahb_background_okays != 0 || ahb_background_errors == 0)
        fail($sformatf("AHB reads during core reset: %0d OKAY, %0d ERROR; all must be ERROR",
                       ahb_background_okays, ahb_background_errors));
      ahb_access(1'b1, REG_RESERVE, 32'd77, 3'd2, value, error, aborted);
      if (!error) fail("AHB write to RESERVE during core reset did not end with ERROR");
      if (ft_beats - ft_during_reset < 40)
        fail($sformatf("the feedthrough moved %0d beats during the core reset", ft_beats - ft_during_reset));

      // an AXI beat and an AHB access in the first cycle after release
      first_data = make_packet(0, 1, rid_of(1), 64);
      first_data.outcome_fixed = 1'b1;
      first_data.outcome = OUTCOME_MISS;
      send(first_data);
      channels.push_back(9);
      amounts.push_back(3 * 128 + 5);
      send_feedback(2, channels, amounts);
      first_feedback = rx_pending[2].at(0);
      @(posedge vif.hclk);
      #0.4;
      core_reset_end();
      note("core reset released");
      ahb_access(1'b1, REG_RESERVE, 32'd20, 3'd2, value, error, aborted);
      if (aborted || !error) fail("write in the first hclk cycle after core reset was not refused with ERROR");
      repeat (2) @(posedge vif.hclk);
      ahb_access(1'b0, REG_ID, 0, 3'd2, value, error, aborted);
      if (aborted || error || value != ID_VALUE)
        fail($sformatf("read of ID 4 hclk cycles after core reset ended with %s, %08h",
                       error ? "ERROR" : "OKAY", value));
      wait_accepted(first_data, 600, "first beat after core reset");
      wait_accepted(first_feedback, 600, "feedback after core reset");
      wait_table_clear();
      reg_expect(REG_RESERVE, 16, 32'h1FF, "RESERVE after a refused write");
      expect_credit(2, 9, 3);
      reg_expect(REG_OWN_ADDR, 0, 32'h3FF, "OWN_ADDR after core reset");
      reg_expect(REG_FB_MASK0, 0, 32'hFFFF_FFFF,
                 "FB_MASK0 after core reset, which cut a stream of writes to it");
      reg_expect(REG_FB_CHANNEL, 0, 32'h1F, "FB_CHANNEL after core reset");
      reg_expect(REG_LINK_UP, 32'h3F, 32'h3F, "LINK_UP after core reset");
      reg_expect(REG_QUEUE_CFG + 16'(4 * 4 * 1), 32'h0100_0000, 32'h01FF_1FFF,
                 "QUEUE_CFG after core reset");
      reg_expect(REG_CREDIT + 16'(4 * (8 + 2)), 0, 32'hFFF, "CREDIT after core reset");
      reg_expect(REG_ROUTE + 16'(8 * route_set(rid_of(1))), 0, 32'hFFFF_FFF0,
                 "route entry after core reset");
      reg_expect(REG_FREE_DESC, NUM_DESC - num_queues, 32'hFF, "FREE_DESC after core reset");
      reg_expect(REG_FREE_CELLS, idle_free, 32'h1FF, "FREE_CELLS after core reset");
      check_outcomes("core reset");

      // traffic after the core reset
      reset_topology();
      traffic_burst(20, 128, -1);
      wait_quiet(60, 8000, "traffic after core reset");
      check_outcomes("traffic after core reset");

      // a core reset of one core cycle is seen by both domains
      reg_write(REG_OWN_ADDR, 10'h123);
      @(posedge vif.core_clk);
      #0.3;
      core_reset_begin();
      #(core_period);
      core_reset_end();
      repeat (8) @(posedge vif.hclk);
      wait_table_clear();
      reg_expect(REG_OWN_ADDR, 0, 32'h3FF, "OWN_ADDR after a core reset of one cycle");
      check_outcomes("core reset of one cycle");
      reset_topology();

      // fabric reset in the middle of traffic, with a read in flight
      reg_write(REG_OWN_ADDR, 10'h155);
      reg_write(REG_FB_CHANNEL, 5'h0C);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0010);
      reg_write(REG_LINK_UP, 32'h2F);
      repeat (8) @(posedge vif.hclk);
      if (irq_sampled !== 1'b1) fail("ahb_irq did not rise when link 4 went down");
      traffic_burst(40, 160, 4);
      wait_cycles(400);
      fork
        begin
          logic [31:0] unused;
          bit unused_error;
          bit unused_abort;
          ahb_access(1'b1, REG_FB_MASK1, 32'h1234_5678, 3'd2, unused, unused_error, unused_abort);
        end
      join_none
      repeat (2) @(posedge vif.hclk);
      #0.13;
      vif.hresetn = 1'b0;
      note("fabric reset asserted");
      while (ahb_busy) @(posedge vif.hclk);
      @(posedge vif.hclk);
      fabric_watch = 1'b1;

      // a transfer offered while hresetn is low must be ignored
      ahb_run(OP_PROBE, 1'b0, 2'b10, 1'b0, 1'b1, REG_FB_CHANNEL, 32'h15, 3'd2, value, error,
              aborted);
      repeat (6) @(posedge vif.hclk);
      fabric_watch = 1'b0;

      // release on an hclk edge with an access in the first cycle, and an AXI
      // beat offered in the first core cycle
      packet = make_packet(2, 3, rid_of(3), 200);
      release_packet = packet;
      note("fabric reset released with a write in the first cycle");
      ahb_run(OP_TRANSFER, 1'b1, 2'b10, 1'b0, 1'b1, REG_OWN_ADDR, 32'h0AA, 3'd2, value, error,
              aborted);
      if (error || aborted)
        fail($sformatf("write in the first cycle after hresetn ended with %s",
                       aborted ? "no response" : "ERROR"));
      model.own_addr = 10'h0AA;
      reg_expect(REG_OWN_ADDR, 10'h0AA, 32'h3FF, "OWN_ADDR written in the first cycle after hresetn");
      reg_expect(REG_FB_CHANNEL, 5'h0C, 32'h1F, "FB_CHANNEL after a write offered during hresetn");
      reg_expect(REG_IRQ_STATUS, 32'h10, 32'h3F, "IRQ_STATUS kept through hresetn");
      reg_expect(REG_LINK_UP, 32'h2F, 32'h3F, "LINK_UP kept through hresetn");
      reg_read(REG_FB_MASK1, value);
      if (value != 0 && value != 32'h1234_5678)
        fail($sformatf("FB_MASK1 reads %08h after a write to it was cut by hresetn", value));
      wait_cycles(200);
      reg_expect(REG_FB_MASK1, value, 32'hFFFF_FFFF, "FB_MASK1 some time after hresetn");
      reg_write(REG_FB_MASK1, 0);
      repeat (10) @(posedge vif.hclk);
      if (irq_sampled !== 1'b1) fail("ahb_irq did not return after hresetn");
      wait_quiet(60, 8000, "traffic across hresetn");
      if (!packet.delivered) fail("the packet offered in the first cycle after hresetn was lost");
      reg_write(REG_LINK_UP, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      reg_write(REG_IRQ_ENABLE, 0);
      repeat (10) @(posedge vif.hclk);
      if (irq_sampled !== 1'b0) fail("ahb_irq stayed high after IRQ_STATUS was cleared");
      for (int k = 0; k < NUM_LINKS; k++) rx_idle_max[k] = 0;
      check_outcomes("fabric reset");

      release_offsets();
      test_reset_pulse();
      test_read_reset();
    endtask

    // Both resets are released at offsets of -6 to 6 ns from each other. The
    // first read sampled at the bound after core_rst_n rises, and in the second
    // cycle after hresetn rises or later, must end with OKAY. Then hresetn is
    // pulsed and released with a table read in the first cycle, which waits for
    // the table clear, and a core reset of one core cycle 0.2 to 9.8 ns after
    // the release must end that read with ERROR.
    task release_offsets();
      realtime start;
      realtime core_release;
      realtime bound;
      realtime offset;
      realtime delay;
      logic [31:0] value;
      bit error;
      bit aborted;

      bound = CORE_END_CORE_CYCLES * core_period + CORE_END_HCLK_CYCLES * 2.5;
      for (int step = 0; step <= 32; step++) begin
        offset = -6.0 + 0.375 * step;
        delay = 0.2 + 0.3 * step;

        // both resets, released on an hclk edge and at the offset
        @(posedge vif.hclk);
        #0.3;
        core_reset_begin();
        vif.hresetn = 1'b0;
        repeat (12) @(posedge vif.hclk);
        start = $realtime;
        core_release = start + 7.6 + offset;
        fork
          begin
            #(7.6 + offset);
            core_reset_end();
          end
          begin
            #7.6;
            vif.hresetn = 1'b1;
          end
        join_none
        forever begin
          @(posedge vif.hclk);
          if ($realtime >= start + 7.49 && $realtime + 5.0 >= core_release + bound - 0.01) break;
        end
        #0.5;
        ahb_access(1'b0, REG_ID, 0, 3'd2, value, error, aborted);
        if (aborted || error || value != ID_VALUE)
          fail($sformatf("resets released %0.3f ns apart: a read sampled %0.2f ns after core_rst_n rose ended with %s, %08h",
                         offset, ahb_address_time + 2.5 - core_release, aborted ? "no response" :
                         (error ? "ERROR" : "OKAY"), value));

        // a core reset of one cycle while a table read waits
        @(posedge vif.hclk);
        #0.3;
        vif.hresetn = 1'b0;
        repeat (3) @(posedge vif.hclk);
        fork
          begin
            @(posedge vif.hresetn);
            #(delay);
            core_reset_begin();
            #(core_period);
            core_reset_end();
          end
        join_none
        ahb_run(OP_TRANSFER, 1'b1, 2'b10, 1'b0, 1'b0, REG_ROUTE, 0, 3'd2, value, error, aborted);
        if (aborted || !error)
          fail($sformatf("a core reset of one cycle %0.2f ns after hresetn rose did not end the table read in progress with ERROR (%s)",
                         delay, aborted ? "no response" : "OKAY"));
      end
      note($sformatf("staggered resets: reads at %0.2f ns after core_rst_n ended with OKAY, core resets of one cycle after hresetn ended reads with ERROR",
                     bound));
      wait_table_clear();
      reg_expect(REG_OWN_ADDR, 0, 32'h3FF, "OWN_ADDR after the staggered resets");
    endtask

    // A core reset of one core cycle, asserted at eight phases of core_clk in the middle of
    // traffic on all six links. Nothing received before it may leave after it, also once the
    // block is configured again and carries new traffic.
    task test_reset_pulse();
      realtime phase;
      int egress;
      for (int round = 0; round < 8; round++) begin
        phase = core_period * (round + 0.5) / 8.0;
        reset_topology();
        for (int k = 0; k < NUM_LINKS; k++) begin
          tx_ready_percent[k] = 80;
          rx_idle_max[k] = 4;
          egress = (k + 1) % NUM_LINKS;
          for (int i = 0; i < 12; i++) send_data(k, egress, rid_of(egress), rng.range(19, 600));
        end
        for (int i = 0; i < 4; i++) send_data(2, 3, rid_of(3), rng.range(19, 600));
        wait_cycles(rng.range(150, 450));
        core_pulse(phase);

        // configured again, with new traffic
        repeat (8) @(posedge vif.hclk);
        wait_table_clear();
        reset_topology();
        for (int k = 0; k < NUM_LINKS; k++) begin
          tx_ready_percent[k] = 100;
          egress = (k + 1) % NUM_LINKS;
          for (int i = 0; i < 6; i++) send_data(k, egress, rid_of(egress), rng.range(19, 600));
        end
        wait_quiet(100, 8000, $sformatf("traffic after a core reset of one cycle at %0.3f ns after an edge", phase));
        check_outcomes($sformatf("core reset of one cycle at %0.3f ns after an edge", phase));
      end
      for (int k = 0; k < NUM_LINKS; k++) rx_idle_max[k] = 0;
    endtask

    // core_rst_n low for exactly one core period, from the given time after an edge; the
    // egresses are judged again once the pulse has passed the synchronizer
    task core_pulse(realtime phase);
      bit valid_fell [NUM_LINKS];
      bit ready_fell [NUM_LINKS];
      @(posedge vif.core_clk);
      #(phase);
      core_reset_begin();
      core_pulse_passing = 1'b1;
      #(core_period);
      vif.core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      note($sformatf("core reset of one cycle from %0.3f ns after an edge", phase));
      for (int k = 0; k < NUM_LINKS; k++) begin
        valid_fell[k] = 1'b0;
        ready_fell[k] = 1'b0;
      end
      repeat (12) begin
        @(posedge vif.core_clk);
        for (int k = 0; k < NUM_LINKS; k++) begin
          if (vif.tx_tvalid[k] === 1'b0) valid_fell[k] = 1'b1;
          if (vif.rx_tready[k] === 1'b0) ready_fell[k] = 1'b1;
        end
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (!valid_fell[k]) fail($sformatf("tx%0d_tvalid stayed high through a core reset of one cycle", k));
        if (!ready_fell[k]) fail($sformatf("rx%0d_tready stayed high through a core reset of one cycle", k));
      end
      core_pulse_passing = 1'b0;
      core_reset_end();
    endtask

    // link failure, remap and return

    task test_failover();
      bap_packet flow [$];
      bap_packet packet;
      logic [31:0] value;
      logic [31:0] again;
      longint fail_cycle;
      int on_tx1;

      // q0 and the last queue to link 0 with link 1 as alternate, q4 the other way
      standard_routes();
      set_queue(0, 0, 3, 4, 256);
      set_queue(4, 1, 5, 6, 256);
      set_queue(num_queues - 1, 0, 3, 4, 256);
      connect(2, 1, rid_of(0), 0);
      connect(3, 1, rid_of(1), 4);
      connect(4, 1, rid_of(0), num_queues - 1);
      connect(5, 1, rid_of(1), 4);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0101);

      // failure during a long packet with the flow queued behind it
      tx_ready_percent[0] = 45;
      flow.push_back(make_packet(2, 1, rid_of(0), 9000));
      for (int i = 0; i < 4; i++) flow.push_back(make_packet(2, 1, rid_of(0), rng.range(64, 200)));
      foreach (flow[i]) send(flow[i]);
      wait_accepted(flow[4], 4000, "flow behind the long packet");
      wait_cycles(40);
      if (!flow[0].presented || flow[0].delivered)
        fail("bench setup: the long packet is not in progress on tx0");
      reg_write(REG_LINK_UP, 32'h3E);
      fail_cycle = ahb_address_cycle;
      if (flow[0].delivered) fail("bench setup: the long packet ended before the failure");
      for (int i = 0; i < 5; i++) begin
        packet = make_packet(2, 1, rid_of(0), rng.range(64, 200));
        flow.push_back(packet);
        send(packet);
      end
      wait_quiet(60, 8000, "remap during a long packet");
      tx_ready_percent[0] = 100;
      if (flow[0].out_link != 0) fail("the long packet did not finish on tx0");
      for (int i = 5; i < 10; i++)
        if (flow[i].out_link != 1)
          fail($sformatf("%s arrived after link 0 failed but left on tx%0d", flow[i].describe(),
                         flow[i].out_link));
      on_tx1 = 0;
      for (int i = 1; i < 10; i++) on_tx1 += flow[i].out_link == 1;
      note($sformatf("%0d of 9 packets behind the long packet left on tx1", on_tx1));
      reg_read(REG_DRAIN_TIME, value);
      wait_cycles(200);
      reg_read(REG_DRAIN_TIME, again);
      if (value == 0 || value != again)
        fail($sformatf("DRAIN_TIME[0] reads %0d then %0d after the drain", value, again));
      if (value > flow[4].out_last_cycle - fail_cycle + 40)
        fail($sformatf("DRAIN_TIME[0] is %0d cycles, the old packets had left %0d cycles after the failure",
                       value, flow[4].out_last_cycle - fail_cycle));
      reg_expect(REG_IRQ_STATUS, 32'h0101, 32'h3F3F, "IRQ_STATUS after the failure and drain of link 0");
      if (irq_sampled !== 1'b1) fail("ahb_irq low with link 0 down and its drain done");
      reg_write(REG_IRQ_STATUS, 32'h0101);
      reg_expect(REG_QUEUE_STAT, 32'h0100_0000, 32'h0300_0000, "QUEUE_STAT[0] remapped");
      reg_write(REG_LINK_UP, 32'h3F);
      wait_cycles(20);
      reg_expect(REG_QUEUE_STAT, 32'h0000_0000, 32'h0300_0000, "QUEUE_STAT[0] after recovery");
      flow.delete();
      for (int i = 0; i < 4; i++) begin
        packet = make_packet(2, 1, rid_of(0), 100);
        flow.push_back(packet);
        send(packet);
      end
      wait_quiet(60, 4000, "return after recovery");
      foreach (flow[i])
        if (flow[i].out_link != 0)
          fail($sformatf("%s left on tx%0d after link 0 recovered", flow[i].describe(),
                         flow[i].out_link));
      check_outcomes("failure during a long packet");

      // both parents fail and recover under traffic
      discard_possible = 1'b1;
      default_outcome = OUTCOME_DISCARD;
      for (int k = 2; k <= 5; k++) begin
        rx_idle_max[k] = 40;
        for (int i = 0; i < 50; i++) send_data(k, 1, rid_of(k % 2), rng.range(64, 400));
      end
      wait_cycles(400);
      send_link_event(0, TYPE_RLF);
      wait_cycles(300);
      reg_write(REG_LINK_UP, 32'h3C);
      wait_cycles(400);
      reg_expect(REG_LINK_UP, 32'h3C, 32'h3F, "LINK_UP with both parents down");
      send_link_event(0, TYPE_RECOVERY);
      wait_cycles(300);
      reg_write(REG_LINK_UP, 32'h3F);
      wait_cycles(250);
      default_outcome = OUTCOME_DELIVER;
      for (int k = 2; k <= 5; k++)
        for (int i = 0; i < 10; i++) send_data(k, 1, rid_of(k % 2), rng.range(64, 400));
      wait_quiet(60, 20000, "double failure");
      for (int k = 2; k <= 5; k++) rx_idle_max[k] = 0;
      reg_read(REG_DISCARD, value);
      if (value[15:0] == 0) fail("no packet was discarded while both parents were down");
      note($sformatf("DISCARD %0d after the double failure", value[15:0]));
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("double failure");
      discard_possible = 1'b0;

      // link 0 recovers while its queue is remapped and full, then link 1 fails
      reg_write(REG_LINK_UP, 32'h3E);
      tx_ready_percent[1] = 0;
      flow.delete();
      for (int i = 0; i < 8; i++) begin
        packet = make_packet(2, 1, rid_of(0), 128);
        flow.push_back(packet);
        send(packet);
      end
      wait_accepted(flow[7], 2000, "queue behind a stalled alternate");
      wait_cycles(100);
      if (!flow[0].presented || flow[0].out_link != 1)
        fail("bench setup: the head packet was not waiting on tx1");
      reg_write(REG_LINK_UP, 32'h3F);
      wait_cycles(30);
      reg_expect(REG_QUEUE_STAT, 32'h0300_0000, 32'h0300_0000,
                 "QUEUE_STAT[0] remapped and returning after link 0 recovered with packets queued");
      reg_write(REG_LINK_UP, 32'h3D);
      tx_ready_percent[1] = 100;
      wait_quiet(60, 4000, "return when the alternate fails");
      for (int i = 4; i < 8; i++)
        if (flow[i].out_link != 0)
          fail($sformatf("%s left on tx%0d; with link 1 down the queue must return to tx0",
                         flow[i].describe(), flow[i].out_link));
      reg_write(REG_LINK_UP, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      reg_write(REG_IRQ_ENABLE, 0);
      check_outcomes("return with the alternate down");

      // every queue in turn: link 1 recovers while the alternate still holds the queue's packets
      for (int q = 0; q < num_queues; q++) begin
        set_queue(q, 1, 5, 6, 256);
        set_map(2, 7, 1, q, 1'b1);
        reg_write(REG_LINK_UP, 32'h3D);
        tx_ready_percent[0] = 0;
        flow.delete();
        for (int i = 0; i < 6; i++) begin
          packet = make_packet(2, 7, rid_of(1), 100);
          flow.push_back(packet);
          if (i < 4) send(packet);
        end
        wait_accepted(flow[3], 1000, "packets held on the alternate");
        wait_cycles(30);
        reg_write(REG_LINK_UP, 32'h3F);
        send(flow[4]);
        send(flow[5]);
        wait_link_sent(2, 30);
        tx_ready_percent[0] = 100;
        wait_quiet(40, 3000, "return with packets held on the alternate");
        foreach (flow[i])
          if (flow[i].out_link != (i < 4 ? 0 : 1))
            fail($sformatf("%s of queue %0d left on tx%0d, expected tx%0d", flow[i].describe(), q,
                           flow[i].out_link, i < 4 ? 0 : 1));
      end
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("return of every queue");

      // three queues remapped from link 2 to link 5 share it in round robin
      for (int j = 0; j < 3; j++) set_queue(8 + j, 2, 1 + j, 4 + j, 256);
      set_route(rid_of(2), 0, 2, 5, 1'b1);
      for (int j = 0; j < 3; j++) connect(1 + j, 8, rid_of(2), 8 + j);
      reg_write(REG_LINK_UP, 32'h3B);
      tx_ready_percent[5] = 0;
      flow.delete();
      for (int i = 0; i < 15; i++) begin
        packet = make_packet(1 + i % 3, 8, rid_of(2), 100);
        flow.push_back(packet);
        send(packet);
      end
      for (int j = 0; j < 3; j++) wait_link_sent(1 + j, 10);
      tx_ready_percent[5] = 100;
      wait_quiet(40, 3000, "remapped queues on link 5");
      begin
        int left [3];
        int waited [3];
        int longest;
        bap_packet order [$];
        order = flow;
        order.sort() with (item.out_first_cycle);
        left = '{5, 5, 5};
        waited = '{0, 0, 0};
        longest = 0;
        foreach (order[i]) begin
          if (left[0] == 0 || left[1] == 0 || left[2] == 0) break;
          for (int j = 0; j < 3; j++) begin
            waited[j] = j == order[i].queue - 8 ? 0 : waited[j] + 1;
            if (waited[j] > longest) longest = waited[j];
          end
          left[order[i].queue - 8]--;
        end
        // tx5 presents one packet and its scheduler takes three more in arrival order while tready is low
        if (longest > 4)
          fail($sformatf("remapped queues 8 to 10 on tx5: a queue waited for %0d packets of the others",
                         longest));
      end
      reg_write(REG_LINK_UP, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("remapped queues in round robin");

      // every queue in turn on tx5, first on its own link and then remapped from link 2
      for (int q = 0; q < num_queues; q++) begin
        logic [63:0] entry;
        entry = model.map[32 * turn_from[q % 4] + 10 + q / 4];
        entry = model.map_with(entry, 5, 1'b1, q);
        entry = model.map_with(entry, 2, 1'b1, q);
        set_map_entry(turn_from[q % 4], 10 + q / 4, entry);
        set_queue(q, 5, q % 32, (q + 7) % 32, 256);
      end
      turn_traffic(rid_of(5), "queues of tx5");
      for (int q = 0; q < num_queues; q++) set_queue(q, 2, q % 32, (q + 7) % 32, 256);
      reg_write(REG_LINK_UP, 32'h3B);
      turn_traffic(rid_of(2), "queues of link 2 remapped to tx5");
      reg_write(REG_LINK_UP, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("every queue in round robin");

      // drain reads against reads of egresses that hold few words
      standard_routes();
      for (int e = 0; e < NUM_LINKS; e++) begin
        standard_queue(e, 0);
        for (int i = 0; i < NUM_LINKS; i++) if (i != e) connect(i, e, rid_of(e), 4 * e);
      end
      child_credit_all(4095);
      foreach (drain_failed[r]) drain_round(drain_failed[r], drain_alternate[r]);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("drain reads against cut-through reads");
      drain_move();
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("first remapped packet against urgent reads");
      foreach (drain_failed[r]) drain_race(drain_failed[r], drain_alternate[r]);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("drain reads against urgent reads");
    endtask

    int turn_from [4] = '{0, 1, 3, 4};

    // up to three packets of every queue wait for tx5, which then sends them
    task turn_traffic(logic [19:0] rid, string what);
      bap_packet flow [$];
      bap_packet order [$];
      bap_packet packet;
      int left [int];
      int waited [int];
      int longest;
      int queue;
      int rounds;
      // Above 32 queues the free descriptors cannot hold three packets of every queue, so each
      // queue gets two.
      rounds = (NUM_DESC - num_queues) / num_queues;
      if (rounds > 3) rounds = 3;
      tx_ready_percent[5] = 0;
      for (int i = 0; i < rounds * num_queues; i++) begin
        queue = i % num_queues;
        packet = make_packet(turn_from[queue % 4], 10 + queue / 4, rid, 100);
        flow.push_back(packet);
        send(packet);
      end
      wait_sent(30);
      tx_ready_percent[5] = 100;
      wait_quiet(40, 4000, what);
      foreach (flow[i]) begin
        left[flow[i].queue] = left.exists(flow[i].queue) ? left[flow[i].queue] + 1 : 1;
        waited[flow[i].queue] = 0;
      end
      order = flow;
      order.sort() with (item.out_first_cycle);
      longest = 0;
      foreach (order[i]) begin
        foreach (waited[q]) begin
          if (left[q] == 0) continue;
          waited[q] = q == order[i].queue ? 0 : waited[q] + 1;
          if (waited[q] > longest) longest = waited[q];
        end
        left[order[i].queue]--;
      end
      if (left.num() != num_queues)
        fail($sformatf("bench setup: %s: the packets went to %0d queues", what, left.num()));
      // the scheduler may hold three packets taken in arrival order before every queue was filled
      if (longest > num_queues + 2)
        fail($sformatf("%s: a queue waited for %0d packets of the other %0d", what, longest,
                       num_queues - 1));
    endtask

    // Two ingresses fill the queue of the failed link, which is remapped to the alternate, while
    // the other four links carry packets with gaps that their egresses follow by cut-through.
    // Those reads are not urgent, so this round checks the drain of packets that arrive with gaps
    // and not the drain mark against urgent reads, which drain_race does. Every link is the
    // alternate once.
    int drain_failed [NUM_LINKS] = '{2, 3, 4, 5, 0, 1};
    int drain_alternate [NUM_LINKS] = '{5, 0, 1, 2, 3, 4};

    task drain_round(int failed, int alternate);
      int others [$];
      int target [NUM_LINKS];
      for (int k = 0; k < NUM_LINKS; k++) if (k != failed && k != alternate) others.push_back(k);
      target[others[0]] = failed;
      target[others[1]] = failed;
      target[failed] = others[2];
      target[alternate] = others[3];
      target[others[2]] = others[0];
      target[others[3]] = others[1];
      set_route(rid_of(failed), 0, failed, alternate, 1'b1);
      if (alternate >= 2 && alternate <= 4) set_credit(alternate, 16 + failed, 4095);
      reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << failed));
      remap_watch_start(failed, alternate);
      for (int k = 0; k < NUM_LINKS; k++) begin
        rx_gap_percent[k] = 35;
        rx_inner_gaps[k] = 1'b1;
        for (int i = 0; i < 24; i++) send_data(k, target[k], rid_of(target[k]), rng.range(64, 300));
      end
      wait_quiet(60, 20000, "drain reads against cut-through reads");
      for (int k = 0; k < NUM_LINKS; k++) begin
        rx_gap_percent[k] = 0;
        rx_inner_gaps[k] = 1'b0;
      end
      remap_watch_end(failed, alternate);
      reg_write(REG_LINK_UP, 32'h3F);
      set_route(rid_of(failed), 0, failed, failed < 2 ? 1 - failed : 0, failed < 2);
    endtask

    // Five egresses finish cut-through packets at about the same time and then start stored
    // packets that one ingress wrote, so they hold few words and their reads are urgent. One of
    // them is the alternate, whose stored packet belongs to the remapped queue. Its drain reads
    // must go first, so it sends that packet without a pause once it has started. Which reads
    // meet on a bank depends on the sizes, so a fixed list of sizes is used in every run. The
    // other egresses, and the alternate before the stored packet starts, can pause here, which
    // the interface specification does not allow and which is listed as open, so those cycles
    // are reported and not judged.
    int race_sizes [8] = '{1000, 1400, 1300, 1450, 1100, 1250, 1050, 1350};

    task drain_race(int failed, int alternate);
      int others [$];
      int writer;
      int from;
      int egress;
      longint start;
      longint paused [NUM_LINKS];
      for (int k = 0; k < NUM_LINKS; k++) if (k != failed && k != alternate) others.push_back(k);
      writer = others[3];
      set_route(rid_of(failed), 0, failed, alternate, 1'b1);
      if (alternate >= 2 && alternate <= 4) set_credit(alternate, 16 + failed, 4095);
      reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << failed));
      remap_watch_start(failed, alternate);
      idle_watch_start();
      for (int round = 0; round < 16; round++) begin
        start = cycle + 10;

        // cut-through packets into the alternate, the writer's egress and three others
        for (int i = 0; i < 5; i++) begin
          from = i == 0 ? alternate : i == 1 ? failed : others[i - 2];
          egress = i == 0 ? failed : i == 1 ? writer : others[(i - 1) % 3];
          race_packet(from, egress, race_sizes[round % 8], start);
        end

        // stored packets behind them, complete well before the cut-through packets end
        for (int i = 0; i < 4; i++) begin
          egress = (i + round) % 4 == 3 ? failed : others[(i + round) % 4];
          race_packet(writer, egress, egress == failed ? 259 : 131, start + 10);
        end
        wait_quiet(30, 5000, "drain reads against urgent reads");
      end
      idle_watch = 1'b0;
      for (int k = 0; k < NUM_LINKS; k++)
        paused[k] = k == failed ? 0 : k == alternate ? remap_wait[k] : tx_ready_idle[k];
      note($sformatf("drain reads from link %0d on tx%0d against urgent reads: tvalid low with tready high and stored packets waiting in %0d, %0d, %0d, %0d, %0d and %0d cycles on tx0 to tx5",
                     failed, alternate, paused[0], paused[1], paused[2], paused[3], paused[4],
                     paused[5]));
      remap_watch_end(failed, alternate);
      reg_write(REG_LINK_UP, 32'h3F);
      set_route(rid_of(failed), 0, failed, failed < 2 ? 1 - failed : 0, failed < 2);
    endtask

    // run inside test=failover
    task test_remap_start();
      standard_routes();
      for (int e = 0; e < NUM_LINKS; e++) begin
        standard_queue(e, 0);
        for (int i = 0; i < NUM_LINKS; i++) if (i != e) connect(i, e, rid_of(e), 4 * e);
      end
      child_credit_all(4095);
      drain_bound();
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      check_outcomes("drain time against stored packets on four links");
    endtask

    // Link 2 fails with 32 short stored packets in its queue, which has no credit, so none of them
    // has started, and tx5 drains them while tx0, tx1, tx3 and tx4 start their own stored packets.
    // DRAIN_TIME[2] must stay within R + B + 16 cycles (design specification, section Drain time),
    // with R = 0 because tx5 is idle at the failure, and no remapped packet may pause on tx5.
    task drain_bound();
      bap_packet flow [$];
      bap_packet packet;
      int busy [4] = '{0, 1, 3, 4};
      int beats;
      int bound;
      longint fail_cycle;
      logic [31:0] value;
      set_route(rid_of(2), 0, 2, 5, 1'b1);
      set_credit(2, 10, 0);
      foreach (busy[i]) tx_ready_percent[busy[i]] = 0;
      beats = 0;
      for (int i = 0; i < 32; i++) begin
        packet = make_packet(i % 2 == 0 ? 1 : 3, 2, rid_of(2), 64);
        flow.push_back(packet);
        send(packet);
        beats += packet.out_beats(5);
      end
      foreach (busy[i])
        for (int j = 0; j < 6; j++) begin
          packet = make_packet((busy[i] + 1 + j % 5) % NUM_LINKS, busy[i], rid_of(busy[i]),
                               64 + 72 * j);
          send(packet);
        end
      wait_sent(60);
      reg_write(REG_LINK_UP, 32'h3B);
      fail_cycle = ahb_address_cycle;
      foreach (busy[i]) tx_ready_percent[busy[i]] = 100;
      remap_watch_start(2, 5);
      wait_quiet(60, 5000, "drain of link 2 against stored packets on four links");
      remap_watch_end(2, 5);
      reg_read(REG_DRAIN_TIME + 16'(4 * 2), value);
      bound = beats + 16;
      note($sformatf("DRAIN_TIME[2] %0d cycles for %0d beats on tx5 (bound %0d), its last packet out %0d cycles after the failure, tx5 idle between packets in %0d cycles",
                     value, beats, bound, flow[flow.size() - 1].out_last_cycle - fail_cycle,
                     remap_wait[5]));
      if (value == 0 || value > bound)
        fail($sformatf("DRAIN_TIME[2] is %0d cycles, the bound for %0d beats is %0d", value, beats,
                       bound));
      reg_write(REG_LINK_UP, 32'h3F);
      set_route(rid_of(2), 0, 2, 0, 1'b0);
      set_credit(2, 10, 4095);
    endtask

    // Link 0 fails while a cut-through packet of its queue is on tx0, and the queue moves to tx5
    // after that packet's last beat. A stored packet of the queue then starts on tx5 while tx1, tx3
    // and tx4 finish cut-through packets and start stored packets. One ingress writes all the
    // stored packets in multiples of eight words, so their first words lie in the same bank, and
    // the cut-through packets grow by a beat each round, so that their ends sweep past the move.
    // The drain read wins that bank, so the first beat on tx5 leaves at most 15 cycles after the
    // move (design specification, section Drain time). The move comes after the last beat on
    // tx0, so the check counts from that beat.
    task drain_move();
      bap_packet head;
      bap_packet moved;
      int from [4] = '{1, 3, 4, 5};
      int to [4] = '{0, 1, 3, 4};
      int writer;
      int latency;
      int latency_max;
      longint start;
      writer = 2;
      latency_max = 0;
      set_route(rid_of(0), 0, 0, 5, 1'b1);
      for (int round = 0; round < 16; round++) begin
        start = cycle + 10;
        foreach (to[i]) begin
          bap_packet packet;
          packet = make_packet(from[i], to[i], rid_of(to[i]),
                               race_sizes[round % 8] + (i == 0 ? 0 : 8 * round));
          packet.send_at = start;
          send(packet);
          if (i == 0) head = packet;
        end
        while (!head.presented) @(posedge vif.core_clk);
        reg_write(REG_LINK_UP, 32'h3E);
        moved = make_packet(writer, 0, rid_of(0), 259);
        send(moved);
        for (int i = 1; i < 4; i++) send(make_packet(writer, to[i], rid_of(to[i]), 131));
        wait_quiet(30, 5000, "first remapped packet against urgent reads");
        if (head.out_link != 0 || moved.out_link != 5)
          fail($sformatf("bench setup: %s left on tx%0d and %s on tx%0d, expected tx0 and tx5",
                         head.describe(), head.out_link, moved.describe(), moved.out_link));
        latency = int'(moved.out_first_cycle - head.out_last_cycle);
        note($sformatf("round %0d: first beat on tx5 %0d cycles after the move", round, latency));
        if (latency > latency_max) latency_max = latency;
        if (latency > MOVE_LIMIT)
          fail($sformatf("%s sent its first beat on tx5 %0d cycles after the last beat of %s on tx0, which moved its queue (bound %0d)",
                         moved.describe(), latency, head.describe(), MOVE_LIMIT));
        reg_write(REG_LINK_UP, 32'h3F);
        wait_cycles(20);
      end
      note($sformatf("first remapped packet on tx5 at most %0d cycles after the move", latency_max));
      set_route(rid_of(0), 0, 0, 1, 1'b1);
    endtask

    task race_packet(int ingress, int queue_link, int pdu_bytes, longint send_at);
      bap_packet packet;
      packet = make_packet(ingress, queue_link, rid_of(queue_link), pdu_bytes);
      packet.send_at = send_at;
      send(packet);
    endtask

    task remap_watch_start(int failed, int alternate);
      remap_from = failed;
      remap_to = alternate;
      remap_idle[alternate] = 0;
      remap_wait[alternate] = 0;
      remap_watch = 1'b1;
    endtask

    task remap_watch_end(int failed, int alternate);
      remap_watch = 1'b0;
      remap_from = -1;
      remap_to = -1;
      if (remap_idle[alternate] != 0)
        fail($sformatf("tx%0d left tvalid low in %0d cycles with tready high inside stored packets of a queue remapped from link %0d",
                       alternate, remap_idle[alternate], failed));
    endtask

    // control PDUs

    task test_control();
      int channels [$];
      int unsigned amounts [$];
      byte unsigned body [$];
      int expected [NUM_CHANNELS];
      bap_packet packet;
      bap_packet list [$];
      int previous;
      logic [31:0] value;

      standard_routes();
      set_queue(0, 2, 3, 3, 256);
      set_queue(1, 0, 1, 2, 256);
      set_queue(2, 3, 4, 5, 256);
      connect(0, 0, rid_of(2), 0);
      connect(2, 0, rid_of(0), 1);
      set_route(rid_of(2), 0, 2, 3, 1'b1);

      // feedback on a child link, first entry read after the 1-byte header
      set_credit(2, 0, 9);
      for (int c = 0; c < NUM_CHANNELS; c++) expected[c] = 0;
      body.delete();
      feedback_entry(body, 3, 640);
      feedback_entry(body, 16'h0103, 2048);
      feedback_entry(body, 7, 1000);
      feedback_entry(body, 40, 5000);
      feedback_entry(body, 31, 32'h00FF_FFFF);
      feedback_entry(body, 0, 127);
      body.push_back(8'h00);
      body.push_back(8'h05);
      body.push_back(8'h77);
      packet = control_pdu(2, TYPE_FEEDBACK, body, 3'b101, 17);
      send(packet);
      expected[3] = 5;
      expected[7] = 7;
      expected[31] = 4095;
      expected[0] = 0;
      wait_accepted(packet, 200, "feedback PDU");
      wait_cycles(30);
      for (int c = 0; c < NUM_CHANNELS; c++) expect_credit(2, c, expected[c]);
      expect_credit(3, 3, 0);

      // a feedback PDU with an entry for every channel
      channels.delete();
      amounts.delete();
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        channels.push_back(c);
        amounts.push_back(c * 128 + 5);
      end
      send_feedback(4, channels, amounts);
      wait_accepted(rx_pending[4].at(0), 300, "long feedback PDU");
      wait_cycles(30);
      for (int c = 0; c < NUM_CHANNELS; c++) expect_credit(4, c, c);

      // credit paces single-cell packets
      previous = tx_delivered[2];
      for (int i = 0; i < 8; i++) begin
        packet = make_packet(0, 0, rid_of(2), 64);
        packet.outcome_fixed = 1'b1;
        packet.outcome = OUTCOME_DELIVER;
        send(packet);
      end
      wait_cycles(300);
      if (tx_delivered[2] - previous != 5)
        fail($sformatf("credit of 5 cells let %0d packets leave tx2", tx_delivered[2] - previous));
      expect_credit(2, 3, 0);
      send_credit(2, 3, 2);
      wait_cycles(300);
      if (tx_delivered[2] - previous != 7)
        fail($sformatf("credit of 5 + 2 cells let %0d packets leave tx2", tx_delivered[2] - previous));
      send_credit(2, 3, 4095);
      wait_quiet(40, 3000, "credit by feedback");
      expect_credit(2, 3, 4094);

      // the same on the other child links, credit by register
      set_queue(3, 4, 6, 6, 256);
      set_queue(4, 3, 7, 7, 256);
      connect(0, 1, rid_of(4), 3);
      connect(0, 1, rid_of(3), 4);
      set_credit(4, 6, 2);
      set_credit(3, 7, 3);
      expect_credit(4, 6, 2);
      expect_credit(3, 7, 3);
      previous = tx_delivered[4] + tx_delivered[3];
      for (int i = 0; i < 5; i++) begin
        send_data(0, 1, rid_of(4), 64);
        send_data(0, 1, rid_of(3), 64);
      end
      wait_cycles(300);
      if (tx_delivered[4] + tx_delivered[3] - previous != 5)
        fail($sformatf("credits of 2 cells on tx4 and 3 on tx3 let %0d and %0d packets leave",
                       tx_delivered[4] - previous + tx_delivered[3], tx_delivered[3]));
      expect_credit(4, 6, 0);
      expect_credit(3, 7, 0);
      set_credit(4, 6, 100);
      set_credit(3, 7, 100);
      wait_quiet(40, 3000, "credit on tx3 and tx4");
      expect_credit(4, 6, 97);
      expect_credit(3, 7, 98);

      // a started packet finishes whatever its credit becomes
      set_credit(2, 3, 2);
      previous = tx_delivered[2];
      send_data(0, 0, rid_of(2), 403);
      send_data(0, 0, rid_of(2), 64);
      wait_cycles(300);
      if (tx_delivered[2] - previous != 1)
        fail($sformatf("credit of 2 cells let %0d packets leave tx2 (a 4-cell one first)",
                       tx_delivered[2] - previous));
      expect_credit(2, 3, 0);
      set_credit(2, 3, 10);
      wait_quiet(40, 3000, "credit by register");
      expect_credit(2, 3, 9);

      // feedback on links without credits changes nothing
      channels.delete();
      amounts.delete();
      channels.push_back(3);
      amounts.push_back(50 * 128);
      send_feedback(0, channels, amounts);
      send_feedback(5, channels, amounts);
      send_feedback(1, channels, amounts);
      wait_cycles(100);
      expect_credit(2, 3, 9);

      // BH RLF indication and recovery on the parents
      reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
      send_link_event(0, TYPE_RLF);
      wait_cycles(40);
      reg_expect(REG_LINK_UP, 32'h3E, 32'h3F, "LINK_UP after BH RLF indication on rx0");
      reg_expect(REG_IRQ_STATUS, 32'h0101, 32'h3F3F,
                 "IRQ_STATUS after BH RLF indication on rx0 with no packet queued for link 0");
      reg_expect(REG_DRAIN_TIME, 0, 32'hFFFF_FFFF, "DRAIN_TIME[0] after a failure with nothing queued");
      repeat (6) @(posedge vif.hclk);
      if (irq_sampled !== 1'b1) fail("ahb_irq low after link 0 went down with IRQ_ENABLE[0] set");
      list.delete();
      for (int i = 0; i < 4; i++) begin
        packet = make_packet(2, 0, rid_of(0), 100);
        list.push_back(packet);
        send(packet);
      end
      wait_quiet(40, 2000, "traffic after BH RLF indication");
      foreach (list[i])
        if (list[i].out_link != 1)
          fail($sformatf("%s left on tx%0d with link 0 down", list[i].describe(), list[i].out_link));

      // a detection indication changes neither a down nor an up parent
      send_link_event(0, TYPE_DETECTION);
      send_link_event(1, TYPE_DETECTION);
      wait_cycles(40);
      reg_expect(REG_LINK_UP, 32'h3E, 32'h3F, "LINK_UP after BH RLF detection indications on rx0 and rx1");
      reg_write(REG_IRQ_STATUS, 32'h0001);
      reg_expect(REG_IRQ_STATUS, 32'h0100, 32'h3F3F, "IRQ_STATUS after a write of 1 to bit 0");
      repeat (6) @(posedge vif.hclk);
      if (irq_sampled !== 1'b0) fail("ahb_irq high after IRQ_STATUS was cleared");
      body.delete();
      body.push_back(8'h5A);
      send(control_pdu(0, TYPE_RECOVERY, body, 3'b011, 0));
      wait_cycles(40);
      reg_expect(REG_LINK_UP, 32'h3F, 32'h3F, "LINK_UP after recovery indication on rx0");
      list.delete();
      for (int i = 0; i < 4; i++) begin
        packet = make_packet(2, 0, rid_of(0), 100);
        list.push_back(packet);
        send(packet);
      end
      wait_quiet(40, 2000, "traffic after recovery");
      foreach (list[i])
        if (list[i].out_link != 0)
          fail($sformatf("%s left on tx%0d with link 0 up again", list[i].describe(),
                         list[i].out_link));
      send_link_event(1, TYPE_RLF);
      wait_cycles(40);
      reg_expect(REG_LINK_UP, 32'h3D, 32'h3F, "LINK_UP after BH RLF indication on rx1");
      send_link_event(1, TYPE_RECOVERY);
      wait_cycles(40);
      reg_expect(REG_LINK_UP, 32'h3F, 32'h3F, "LINK_UP after recovery indication on rx1");

      // link events on other links and other types are counted and ignored
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      send_link_event(3, TYPE_RLF);
      send_link_event(4, TYPE_RLF);
      send_link_event(5, TYPE_RLF);
      send_link_event(2, TYPE_RECOVERY);
      send_link_event(0, 4'b0111);
      send_link_event(1, 4'b0001);
      send_link_event(2, 4'b1111);
      wait_cycles(60);
      reg_expect(REG_LINK_UP, 32'h3F, 32'h3F, "LINK_UP after link events on other links");
      reg_expect(REG_IRQ_STATUS, 32'h0000, 32'h003F, "IRQ_STATUS after ignored link events");

      // long control PDUs: others are discarded at one beat a cycle, and a link event acts
      // before its last beat
      for (int k = 0; k < NUM_LINKS; k++) rx_stalls[k] = 0;
      body.delete();
      for (int i = 0; i < 60; i++) body.push_back(8'(rng.next()));
      send(control_pdu(0, TYPE_DETECTION, body, 3'b000, 4));
      send(control_pdu(3, TYPE_RLF, body, 3'b000, 5));
      channels.delete();
      amounts.delete();
      for (int c = 0; c < 6; c++) begin
        channels.push_back(c);
        amounts.push_back(50 * 128);
      end
      send_feedback(5, channels, amounts);
      body.delete();
      for (int i = 0; i < 299; i++) body.push_back(8'(rng.next()));
      packet = control_pdu(1, TYPE_RLF, body, 3'b000, 6);
      send(packet);
      wait_accepted_first(packet, 200, "long BH RLF indication");
      wait_cycles(4);
      reg_read(REG_LINK_UP, value);
      if (packet.end_cycle != 0)
        fail("bench setup: the long BH RLF indication ended before LINK_UP was read");
      if (value[5:0] != 6'h3D)
        fail($sformatf("LINK_UP reads %02h before the last beat of a BH RLF indication on rx1",
                       value[5:0]));
      packet = control_pdu(1, TYPE_RECOVERY, body, 3'b000, 6);
      send(packet);
      wait_accepted_first(packet, 200, "long BH RLF recovery indication");
      wait_cycles(4);
      reg_read(REG_LINK_UP, value);
      if (packet.end_cycle != 0)
        fail("bench setup: the long recovery indication ended before LINK_UP was read");
      if (value[5:0] != 6'h3F)
        fail($sformatf("LINK_UP reads %02h before the last beat of a recovery indication on rx1",
                       value[5:0]));
      wait_sent(20);
      for (int k = 0; k < NUM_LINKS; k++)
        if (rx_stalls[k] != 0)
          fail($sformatf("rx%0d held tready low for %0d cycles while it discarded control PDUs",
                         k, rx_stalls[k]));
      expect_credit(2, 3, 9);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);

      // a child link taken down by register goes to its alternate
      set_credit(3, 3, 100);
      reg_write(REG_LINK_UP, 32'h3B);
      list.delete();
      for (int i = 0; i < 4; i++) begin
        packet = make_packet(0, 0, rid_of(2), 100);
        list.push_back(packet);
        send(packet);
      end
      wait_quiet(40, 2000, "traffic with link 2 down");
      foreach (list[i])
        if (list[i].out_link != 3)
          fail($sformatf("%s left on tx%0d with link 2 down", list[i].describe(), list[i].out_link));
      reg_expect(REG_IRQ_STATUS, 32'h0404, 32'h3F3F, "IRQ_STATUS after link 2 went down with its queue empty");
      reg_expect(REG_DRAIN_TIME + 16'd8, 0, 32'hFFFF_FFFF, "DRAIN_TIME[2] after a failure with nothing queued");
      reg_write(REG_LINK_UP, 32'h3F);
      check_outcomes("control PDUs");

      // no alternate and the own link down: every head packet is discarded
      discard_possible = 1'b1;
      set_queue(2, 3, 4, 5, 256);
      connect(0, 3, rid_of(3), 2);
      reg_write(REG_LINK_UP, 32'h37);
      list.delete();
      for (int i = 0; i < 3; i++) begin
        packet = make_packet(0, 3, rid_of(3), 100);
        packet.outcome_fixed = 1'b1;
        packet.outcome = OUTCOME_DISCARD;
        list.push_back(packet);
        send(packet);
      end
      wait_sent(200);
      foreach (list[i])
        if (list[i].presented)
          fail($sformatf("%s left on tx%0d with link 3 down and no alternate", list[i].describe(),
                         list[i].out_link));
      reg_expect(REG_DISCARD, 3, 32'hFFFF, "DISCARD after three packets with no usable link");
      reg_write(REG_LINK_UP, 32'h3F);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      reg_write(REG_IRQ_ENABLE, 0);
      check_outcomes("no usable link");
      discard_possible = 1'b0;

      // a CREDIT write after a feedback entry for the same channel holds, on every child channel
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        list.delete();
        for (int k = 2; k <= 4; k++) begin
          send_credit(k, c, 40 + c + k);
          list.push_back(rx_pending[k].at(rx_pending[k].size() - 1));
        end
        foreach (list[i]) wait_accepted(list[i], 100, "feedback before a CREDIT write");
        wait_cycles(FEEDBACK_SETTLE);
        for (int k = 2; k <= 4; k++) set_credit(k, c, 100 + 2 * c + k);
        for (int k = 2; k <= 4; k++) expect_credit(k, c, 100 + 2 * c + k);
      end
      check_outcomes("CREDIT writes after feedback");
    endtask

    // tables, admission limits and the register map

    task register_map();
      logic [31:0] value;
      bit error;
      bit aborted;
      logic [15:0] unmapped [$];

      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_OWN_ADDR, 0, 32'hFFFF_FFFF, "OWN_ADDR reset value");
      reg_expect(REG_LINK_UP, 32'h3F, 32'hFFFF_FFFF, "LINK_UP reset value");
      reg_expect(REG_RESERVE, 16, 32'hFFFF_FFFF, "RESERVE reset value");
      reg_expect(REG_FB_PERIOD, 0, 32'hFFFF_FFFF, "FB_PERIOD reset value");
      reg_expect(REG_FB_CHANNEL, 0, 32'hFFFF_FFFF, "FB_CHANNEL reset value");
      reg_expect(REG_FB_MASK0, 0, 32'hFFFF_FFFF, "FB_MASK0 reset value");
      reg_expect(REG_FB_MASK1, 0, 32'hFFFF_FFFF, "FB_MASK1 reset value");
      reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
      reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
      reg_expect(REG_FREE_CELLS, NUM_CELLS - NUM_LINKS, 32'hFFFF_FFFF,
                 "FREE_CELLS with one first cell held by each ingress");
      reg_expect(REG_STATUS, 1, 32'hFFFF_FFFF, "STATUS after the table clear");
      reg_expect(REG_DISCARD, 0, 32'hFFFF_FFFF, "DISCARD reset value");
      for (int k = 0; k < NUM_LINKS; k++) begin
        reg_expect(REG_DRAIN_TIME + 16'(4 * k), 0, 32'hFFFF_FFFF, "DRAIN_TIME reset value");
        reg_expect(REG_DROP_ADMIT + 16'(4 * k), 0, 32'hFFFF_FFFF, "DROP_ADMIT reset value");
        reg_expect(REG_DROP_MISS + 16'(4 * k), 0, 32'hFFFF_FFFF, "DROP_MISS reset value");
        reg_expect(REG_DROP_ABORT + 16'(4 * k), 0, 32'hFFFF_FFFF, "DROP_ABORT reset value");
        reg_expect(REG_CTRL_RX + 16'(4 * k), 0, 32'hFFFF_FFFF, "CTRL_RX reset value");
        reg_expect(REG_MALFORMED + 16'(4 * k), 0, 32'hFFFF_FFFF, "MALFORMED reset value");
      end
      for (int q = 0; q < num_queues; q++) begin
        reg_expect(REG_QUEUE_CFG + 16'(4 * q), 32'h0100_0000, 32'hFFFF_FFFF,
                   $sformatf("QUEUE_CFG[%0d] reset value", q));
        reg_expect(REG_QUEUE_STAT + 16'(4 * q), 0, 32'hFFFF_FFFF,
                   $sformatf("QUEUE_STAT[%0d] reset value", q));
      end
      for (int i = 0; i < 96; i += 13)
        reg_expect(REG_CREDIT + 16'(4 * i), 0, 32'hFFFF_FFFF, "CREDIT reset value");
      for (int s = 0; s < 256; s += 51) begin
        reg_expect(REG_ROUTE + 16'(8 * s), 0, 32'hFFFF_FFFF, "ROUTE after the table clear");
        reg_expect(REG_MAP + 16'(8 * s + 4), 0, 32'hFFFF_FFFF, "MAP after the table clear");
      end

      // read and write, unused bits read 0
      reg_write(REG_OWN_ADDR, 32'hFFFF_FFFF);
      reg_expect(REG_OWN_ADDR, 32'h3FF, 32'hFFFF_FFFF, "OWN_ADDR after writing ones");
      reg_write(REG_OWN_ADDR, 32'h155);
      reg_expect(REG_OWN_ADDR, 32'h155, 32'hFFFF_FFFF, "OWN_ADDR");
      reg_write(REG_RESERVE, 32'hFFFF_FFFF);
      reg_expect(REG_RESERVE, 32'h1FF, 32'hFFFF_FFFF, "RESERVE after writing ones");
      reg_write(REG_RESERVE, 16);
      reg_write(REG_FB_CHANNEL, 32'hFFFF_FFEA);
      reg_expect(REG_FB_CHANNEL, 32'h0A, 32'hFFFF_FFFF, "FB_CHANNEL");
      reg_write(REG_FB_MASK0, 32'hA5A5_5A5A);
      reg_expect(REG_FB_MASK0, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "FB_MASK0");
      reg_write(REG_FB_MASK1, 32'h0F0F_1234);
      reg_expect(REG_FB_MASK1, 32'h0F0F_1234, 32'hFFFF_FFFF, "FB_MASK1");
      reg_write(REG_FB_MASK0, 0);
      reg_write(REG_FB_MASK1, 0);
      reg_write(REG_FB_PERIOD, 32'hFFFF_ABCD);
      reg_expect(REG_FB_PERIOD, 32'hABCD, 32'hFFFF_FFFF, "FB_PERIOD");
      reg_write(REG_FB_PERIOD, 0);
      reg_write(REG_FB_CHANNEL, 0);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'h3F3F, 32'hFFFF_FFFF, "IRQ_ENABLE after writing ones");
      reg_write(REG_IRQ_ENABLE, 0);
      reg_write(REG_QUEUE_CFG + 16'(4 * (num_queues - 1)), 32'hFFFF_FFFF);
      reg_expect(REG_QUEUE_CFG + 16'(4 * (num_queues - 1)), 32'h01FF_1FFF, 32'hFFFF_FFFF,
                 "last QUEUE_CFG after writing ones");
      reg_write(REG_QUEUE_CFG + 16'(4 * (num_queues - 1)), 32'h0100_0000);
      reg_write(REG_CREDIT + 16'(4 * 95), 32'hFFFF_FFFF);
      reg_expect(REG_CREDIT + 16'(4 * 95), 32'hFFF, 32'hFFFF_FFFF, "CREDIT[4][31] after writing ones");
      reg_write(REG_CREDIT + 16'(4 * 95), 0);
      reg_write(REG_ROUTE + 16'h0404, 32'hDEAD_BEE0);
      reg_expect(REG_ROUTE + 16'h0404, 32'hDEAD_BEE0, 32'hFFFF_FFF0, "ROUTE way 1 of set 128");
      reg_expect(REG_ROUTE + 16'h0400, 0, 32'hFFFF_FFFF, "ROUTE way 0 beside a written way 1");
      reg_write(REG_ROUTE + 16'h0404, 0);
      reg_write(REG_MAP + 16'h0108, 32'h9ABC_DEF0);
      reg_write(REG_MAP + 16'h010C, 32'h0000_0155);
      reg_expect(REG_MAP + 16'h0108, 32'h9ABC_DEF0, 32'hFFFF_FFFF, "MAP word 0 of entry 33");
      reg_expect(REG_MAP + 16'h010C, 32'h0000_0155, 32'h0000_03FF, "MAP word 1 of entry 33");
      reg_write(REG_MAP + 16'h0108, 0);
      reg_write(REG_MAP + 16'h010C, 0);
      model.own_addr = 10'h155;

      // a write to one table leaves the word of the same index in the other table alone
      reg_write(REG_ROUTE + 16'h0040, 32'h1357_9BD0);
      reg_write(REG_ROUTE + 16'h0044, 32'h2468_ACE0);
      reg_write(REG_MAP + 16'h0040, 32'h0F1E_2D3C);
      reg_write(REG_MAP + 16'h0044, 32'h0000_02A5);
      reg_write(REG_ROUTE + 16'h0044, 32'h8642_0CA0);
      reg_expect(REG_ROUTE + 16'h0040, 32'h1357_9BD0, 32'hFFFF_FFF0,
                 "ROUTE way 0 of set 8 after MAP entry 8 was written");
      reg_expect(REG_ROUTE + 16'h0044, 32'h8642_0CA0, 32'hFFFF_FFF0, "ROUTE way 1 of set 8");
      reg_expect(REG_MAP + 16'h0040, 32'h0F1E_2D3C, 32'hFFFF_FFFF,
                 "MAP word 0 of entry 8 after ROUTE set 8 was written");
      reg_expect(REG_MAP + 16'h0044, 32'h0000_02A5, 32'h0000_03FF,
                 "MAP word 1 of entry 8 after ROUTE set 8 was written");
      reg_write(REG_ROUTE + 16'h0040, 0);
      reg_write(REG_ROUTE + 16'h0044, 0);
      reg_write(REG_MAP + 16'h0040, 0);
      reg_write(REG_MAP + 16'h0044, 0);

      // read only and read to clear
      reg_write(REG_ID, 0);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      reg_write(REG_FREE_CELLS, 0);
      reg_expect(REG_FREE_CELLS, idle_free, 32'h1FF, "FREE_CELLS after a write");
      reg_write(REG_FREE_DESC, 0);
      reg_expect(REG_FREE_DESC, NUM_DESC - num_queues, 32'hFF, "FREE_DESC after a write");
      reg_write(REG_STATUS, 0);
      reg_expect(REG_STATUS, 1, 32'h1, "STATUS after a write");
      reg_write(REG_QUEUE_STAT, 32'hFFFF_FFFF);
      reg_expect(REG_QUEUE_STAT, 0, 32'hFFFF_FFFF, "QUEUE_STAT after a write");

      // unmapped addresses read 0 and take writes
      unmapped = '{16'h0038, 16'h003C, 16'h0058, 16'h0100, 16'h03FC, 16'h0A80, 16'h0BFC,
                   16'h0C00, 16'h0FFC, 16'h2800, 16'h3000, 16'h8000, 16'hFFFC};
      unmapped.push_back(REG_QUEUE_CFG + 16'(4 * num_queues));
      unmapped.push_back(REG_QUEUE_STAT + 16'(4 * num_queues));
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address");
      end

      // byte and halfword accesses end with ERROR
      for (int size = 0; size < 2; size++) begin
        ahb_access(1'b1, REG_OWN_ADDR, 32'h0000_0033, 3'(size), value, error, aborted);
        if (!error) fail($sformatf("write with hsize %0d did not end with ERROR", size));
        ahb_access(1'b0, REG_ID, 0, 3'(size), value, error, aborted);
        if (!error) fail($sformatf("read with hsize %0d did not end with ERROR", size));
      end
      reg_expect(REG_OWN_ADDR, 32'h155, 32'h3FF, "OWN_ADDR after a refused halfword write");
      reg_expect(REG_OWN_ADDR + 16'd2, 32'h155, 32'hFFFF_FFFF, "OWN_ADDR read at byte offset 2");

      // a SEQ transfer is performed like a NONSEQ one
      ahb_run(OP_TRANSFER, 1'b0, 2'b11, 1'b0, 1'b1, REG_OWN_ADDR, 32'h0CC, 3'd2, value, error,
              aborted);
      if (error || aborted) fail("SEQ write to OWN_ADDR was not performed with OKAY");
      reg_expect(REG_OWN_ADDR, 32'h0CC, 32'h3FF, "OWN_ADDR after a SEQ write");
      reg_write(REG_OWN_ADDR, 32'h155);

      // busy and idle transfers, and a transfer held off by another slave
      ahb_run(OP_PROBE, 1'b0, 2'b01, 1'b0, 1'b1, REG_OWN_ADDR, 32'h33, 3'd2, value, error, aborted);
      ahb_run(OP_PROBE, 1'b0, 2'b00, 1'b0, 1'b1, REG_OWN_ADDR, 32'h33, 3'd2, value, error, aborted);
      ahb_run(OP_PROBE, 1'b0, 2'b10, 1'b1, 1'b1, REG_OWN_ADDR, 32'h33, 3'd2, value, error, aborted);
      reg_expect(REG_OWN_ADDR, 32'h155, 32'h3FF, "OWN_ADDR after BUSY, IDLE and held-off writes");
    endtask

    // reads the admission state, offers one packet and checks the decision
    task admission_probe(int ingress, int channel, logic [19:0] rid, int pdu_bytes, int queue);
      logic [31:0] stat;
      logic [31:0] free_cells;
      logic [31:0] free_desc;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      bap_packet packet;
      bit admit;
      int limit;
      limit = model.queue_limit[queue];
      reg_read(REG_QUEUE_STAT + 16'(4 * queue), stat);
      reg_read(REG_FREE_CELLS, free_cells);
      reg_read(REG_FREE_DESC, free_desc);
      reg_read(REG_DROP_ADMIT + 16'(4 * ingress), drops_before);
      admit = model.admits(queue, int'(stat[16:8]), int'(free_cells[8:0]), int'(free_desc[7:0]));
      packet = make_packet(ingress, channel, rid, pdu_bytes);
      packet.outcome_fixed = 1'b1;
      packet.outcome = admit ? OUTCOME_DELIVER : OUTCOME_DROP;
      send(packet);
      wait_accepted(packet, 500, "admission probe");
      wait_cycles(40);
      reg_read(REG_DROP_ADMIT + 16'(4 * ingress), drops_after);
      if ((drops_after[15:0] != drops_before[15:0]) == admit)
        fail($sformatf("%s %s with queue cells %0d (limit %0d), FREE_CELLS %0d (RESERVE %0d), FREE_DESC %0d",
                       packet.describe(), admit ? "was dropped" : "was admitted", stat[16:8], limit,
                       free_cells[8:0], model.reserve, free_desc[7:0]));
    endtask

    // A long packet and two short ones, offered together a given number of cycles after it, go to
    // one queue whose CELL_LIMIT is 2 and whose credit is 0, so nothing leaves. The long packet
    // holds a cell from its admission, so at most one of the short ones may be admitted.
    int limit_senders [3] = '{0, 1, 5};

    task limit_trial(int queue, int egress, int offset, output bit admitted);
      bap_packet long_packet;
      bap_packet pair [2];
      longint start;
      start = cycle + 4;
      long_packet = make_packet(limit_senders[0], 25, rid_of(egress), 160);
      long_packet.send_at = start;
      send(long_packet);
      for (int i = 0; i < 2; i++) begin
        pair[i] = make_packet(limit_senders[i + 1], 25, rid_of(egress), 64);
        pair[i].outcome_fixed = 1'b1;
        pair[i].outcome = OUTCOME_MAY_DROP;
        pair[i].send_at = start + offset;
        send(pair[i]);
      end
      wait_sent(40);
      set_credit(egress, model.queue_channel[queue], 4095);
      wait_quiet(20, 2000, "cell limit against admissions in consecutive cycles");
      set_credit(egress, model.queue_channel[queue], 0);
      if (pair[0].delivered && pair[1].delivered)
        fail($sformatf("queue %0d with CELL_LIMIT 2 admitted both %s and %s, %0d cycles behind %s",
                       queue, pair[0].describe(), pair[1].describe(), offset,
                       long_packet.describe()));
      admitted = pair[0].delivered || pair[1].delivered;
    endtask

    // The short ones are admitted at small offsets and refused once the long packet has its second
    // cell. The search ends on the last offset at which one still fits, where the second cell can
    // be taken in the cycle between the two admissions.
    task limit_search(int queue);
      logic [31:0] saved;
      int egress;
      int low;
      int high;
      int middle;
      bit admitted;
      egress = 2 + queue % 3;
      saved = queue_cfg_word(model.queue_egress[queue], model.queue_channel[queue],
                             model.queue_alt_channel[queue], model.queue_limit[queue]);
      set_queue(queue, egress, 24 + queue % 8, 24 + queue % 8, 2);
      set_credit(egress, 24 + queue % 8, 0);
      foreach (limit_senders[i]) connect(limit_senders[i], 25, rid_of(egress), queue);
      low = 4;
      high = 36;
      limit_trial(queue, egress, low, admitted);
      if (!admitted)
        fail($sformatf("bench setup: queue %0d refused a short packet %0d cycles behind the long one",
                       queue, low));
      while (high - low > 1) begin
        middle = (low + high) / 2;
        limit_trial(queue, egress, middle, admitted);
        if (admitted) low = middle;
        else high = middle;
      end
      reg_write(REG_QUEUE_CFG + 16'(4 * queue), saved);
    endtask

    task test_tables();
      logic [19:0] rid_a;
      logic [19:0] rid_b;
      logic [19:0] rid_c;
      logic [19:0] rid_d;
      bap_packet packet;
      bap_packet list [$];
      logic [31:0] value;
      int stream;
      int limit_queue;

      register_map();

      // ways of one set
      standard_routes();
      rid_a = 20'h12345;
      rid_b = rid_a ^ 20'h00101;
      rid_c = rid_a ^ 20'h00202;
      rid_d = rid_a ^ 20'h10001;
      if (route_set(rid_b) != route_set(rid_a) || route_set(rid_c) != route_set(rid_a) ||
          route_set(rid_d) != route_set(rid_a))
        fail("bench setup: routing IDs do not share a set");
      for (int e = 0; e < NUM_LINKS; e++) standard_queue(e, 0);
      set_route(rid_a, 0, 2, 0, 1'b0);
      set_route(rid_b, 1, 3, 0, 1'b0);
      connect(1, 4, rid_a, 8);
      connect(1, 4, rid_b, 12);
      set_map(1, 4, 4, 16, 1'b1);
      child_credit_all(4095);
      send_one(1, 4, rid_a, 80);
      send_one(1, 4, rid_b, 80);
      send_one(1, 4, rid_c, 80);
      send_one(1, 4, rid_d, 80);
      reg_write(REG_ROUTE + 16'(8 * route_set(rid_a) + 4),
                route_entry(1'b1, rid_a, 4, 0, 1'b0));
      send_one(1, 4, rid_a, 80);
      reg_write(REG_ROUTE + 16'(8 * route_set(rid_a)), route_entry(1'b0, rid_a, 2, 0, 1'b0));
      send_one(1, 4, rid_a, 80);
      reg_write(REG_ROUTE + 16'(8 * route_set(rid_a) + 4), route_entry(1'b0, rid_a, 4, 0, 1'b0));
      send_one(1, 4, rid_a, 80);
      wait_quiet(30, 2000, "way priority and valid bits");

      // own address wins over the route table, map validity and queue range
      reg_write(REG_OWN_ADDR, 32'(rid_b >> 10));
      send_one(1, 4, rid_b, 90);
      set_map(1, 4, 5, 20, 1'b1);
      send_one(1, 4, rid_b, 90);
      set_map(1, 4, 5, num_queues, 1'b1);
      send_one(1, 4, rid_b, 90);
      set_map(1, 4, 5, 63, 1'b1);
      send_one(1, 4, rid_b, 90);
      set_map(1, 4, 5, 20, 1'b0);
      send_one(1, 4, rid_b, 90);
      set_map(1, 4, 5, 20, 1'b1);
      send_one(1, 9, rid_b, 90);
      reg_write(REG_OWN_ADDR, 32'h3FF);
      send_one(1, 4, rid_b, 90);
      set_route(rid_a, 0, 6, 0, 1'b0);
      send_one(1, 4, rid_a, 90);
      set_route(rid_a, 0, 7, 2, 1'b1);
      send_one(1, 4, rid_a, 90);
      wait_quiet(30, 2000, "own address and map");
      check_outcomes("lookup");

      // table writes under traffic
      set_route(rid_of(2), 0, 2, 0, 1'b0);
      set_route(rid_of(3), 0, 3, 0, 1'b0);
      connect(5, 6, rid_of(2), 8);
      set_map(5, 6, 3, 12, 1'b1);
      set_map(5, 6, 4, 16, 1'b1);
      rx_idle_max[5] = 4;
      for (int i = 0; i < 120; i++) send_data(5, 6, rid_of(2), rng.range(64, 140));
      wait_cycles(300);
      model_before = new model;
      model_after = new model;
      model_after.write_route(route_set(rid_of(2)), 0, route_entry(1'b1, rid_of(2), 3, 0, 1'b0));
      table_window = 1'b1;
      reg_write(REG_ROUTE + 16'(8 * route_set(rid_of(2))), route_entry(1'b1, rid_of(2), 3, 0, 1'b0));
      wait_cycles(LATENCY_LIMIT + 5);
      table_window = 1'b0;
      wait_cycles(300);
      model_before = new model;
      model_after = new model;
      model_after.map[32 * 5 + 6] = model.map_with(model.map[32 * 5 + 6], 3, 1'b1, 16);
      table_window = 1'b1;
      set_map(5, 6, 3, 16, 1'b1);
      wait_cycles(LATENCY_LIMIT + 5);
      table_window = 1'b0;
      wait_quiet(40, 8000, "table writes under traffic");
      rx_idle_max[5] = 0;
      stream = 0;
      foreach (test_packets[i]) if (test_packets[i].out_link == 4) stream++;
      if (stream == 0) fail("no packet followed the rewritten map entry to tx4");
      check_outcomes("table writes under traffic");

      // queue cell limit and free-cell reserve, one packet at a time
      limit_queue = 9;
      set_queue(limit_queue, 4, 9, 9, 3);
      set_credit(4, 9, 0);
      connect(0, 11, rid_of(4), limit_queue);
      for (int i = 0; i < 5; i++) admission_probe(0, 11, rid_of(4), 64, limit_queue);
      reg_expect(REG_QUEUE_STAT + 16'(4 * limit_queue), {7'b0, 9'd3, 8'd3}, 32'h0001_FFFF,
                 "QUEUE_STAT at the cell limit");
      set_credit(4, 9, 4095);
      wait_quiet(30, 2000, "cell limit drain");
      set_queue(limit_queue, 4, 9, 9, 5);
      set_credit(4, 9, 0);
      for (int i = 0; i < 5; i++) admission_probe(0, 11, rid_of(4), 203, limit_queue);
      reg_expect(REG_QUEUE_STAT + 16'(4 * limit_queue), {7'b0, 9'd6, 8'd3}, 32'h0001_FFFF,
                 "QUEUE_STAT over the cell limit");
      reg_expect(REG_FREE_CELLS, idle_free - 6, 32'h1FF, "FREE_CELLS with six cells held");
      set_credit(4, 9, 4095);
      wait_quiet(30, 2000, "two-cell limit drain");
      check_outcomes("queue cell limit");

      set_queue(limit_queue, 4, 9, 9, 256);
      set_credit(4, 9, 0);
      reg_write(REG_RESERVE, idle_free - 3);
      for (int i = 0; i < 5; i++) admission_probe(0, 11, rid_of(4), 64, limit_queue);
      reg_write(REG_RESERVE, 16);
      set_credit(4, 9, 4095);
      wait_quiet(30, 2000, "reserve drain");
      check_outcomes("reserve");

      // cell limit against admissions in consecutive cycles, on every queue
      for (int q = 0; q < num_queues; q++) limit_search(q);
      check_outcomes("cell limit against admissions in consecutive cycles");

      // short, malformed and oversize PDUs
      for (int bytes = 1; bytes <= 7; bytes++) send_data(0, 11, rid_of(4), bytes);
      set_route(rid_of(5), 0, 5, 0, 1'b0);
      connect(0, 12, rid_of(5), 20);
      for (int bytes = 4; bytes <= 8; bytes++) send_data(0, 12, rid_of(5), bytes);
      packet = make_packet(2, 1, rid_of(0), MAX_PAYLOAD + 3 + 200);
      connect(2, 1, rid_of(0), 0);
      send(packet);
      // an oversize PDU that misses its route still counts as malformed
      send_data(3, 30, rid_of(0) ^ 20'h00F00, MAX_PAYLOAD + 3 + 40);
      wait_quiet(40, 6000, "short and oversize PDUs");
      check_outcomes("short and oversize PDUs");

      // back-to-back PDUs of one to three words on all links at once. Every second one has no
      // route, so its drop can be answered while the next one, of two words or more, is written.
      for (int k = 0; k < NUM_LINKS; k++)
        connect(k, 13, rid_of((k + 1) % NUM_LINKS), 4 * ((k + 1) % NUM_LINKS));
      for (int i = 0; i < 900; i++) begin
        int size;
        size = i % 2 == 0 ? rng.range(7, 45) : rng.range(20, 45);
        for (int k = 0; k < NUM_LINKS; k++)
          send_data(k, 13, rid_of((k + 1) % NUM_LINKS) ^ (i % 2 == 0 ? 20'h00F00 : 20'h0), size);
      end
      wait_quiet(40, 6000, "short PDUs with drops");
      check_outcomes("short PDUs with drops");
    endtask

    // run inside test=failover
    task test_failover_taken();
      standard_routes();
      for (int q = 0; q < 3; q++) begin
        set_queue(q, 0, 3 + 2 * q, 4 + 2 * q, 256);
        connect(2, 1 + q, rid_of(0), q);
      end
      reg_write(REG_IRQ_ENABLE, 32'h0000_0101);
      foreach (taken_left[r]) taken_round(taken_left[r], 0, 1, 1, 3);
      // seven packets of three queues behind the long one, each queue in order on tx1
      foreach (taken_left[r]) if (r % 3 == 0) taken_round(taken_left[r], 0, 1, 3, 7);
      reg_write(REG_IRQ_ENABLE, 0);
      check_outcomes("failure behind a stalled packet");
    endtask

    // The same on child link 2, whose alternate is link 5. Every packet announced on link 2 spent a
    // cell of credit, and those that go to link 5 instead must give it back, so the credit afterwards
    // is its value before less the cells of the packet that finished on tx2.
    task test_failover_taken_child();
      logic [31:0] value;
      standard_routes();
      set_route(rid_of(2), 0, 2, 5, 1'b1);
      set_queue(8, 2, 3, 4, 256);
      connect(1, 1, rid_of(2), 8);
      foreach (taken_left[r]) begin
        set_credit(2, 3, 200);
        taken_round(taken_left[r], 2, 5, 1, 3);
        reg_read(REG_CREDIT + 16'(4 * 3), value);
        if (value[11:0] != 12'(200 - taken_long.cells()))
          fail($sformatf("CREDIT[2][3] is %0d after %s finished on tx2 and the packets behind it went to tx5, expected %0d",
                         value[11:0], taken_long.describe(), 200 - taken_long.cells()));
      end
      check_outcomes("failure of a child link behind a stalled packet");
    endtask

    // Stored packets of one queue wait behind a 1,500-byte packet that tx0 stops taking with this
    // many bytes left. Link 0 then fails, and tx0 takes beats again only well after the failure.
    // The long packet has started and finishes on tx0. Nothing behind it has sent a beat, so every
    // one of them must leave on the alternate tx1, after the long packet's last beat.
    int taken_left [7] = '{16, 24, 48, 96, 160, 224, 320};

    bap_packet taken_long;

    task taken_round(int left, int link, int alternate, int queues, int behind);
      bap_packet flow [$];
      longint start;
      int ingress;
      ingress = link == 0 ? 2 : 1;
      tx_ready_percent[link] = 0;
      flow.push_back(make_packet(ingress, 1, rid_of(link), 1500));
      for (int i = 0; i < behind; i++)
        flow.push_back(make_packet(ingress, 1 + i % queues, rid_of(link), rng.range(64, 200)));
      taken_long = flow[0];
      foreach (flow[i]) send(flow[i]);
      wait_accepted(flow[behind], 3000, "packets behind the long packet");
      wait_cycles(2 * LATENCY_LIMIT + 10);

      // stop the link near the end of the long packet
      tx_ready_percent[link] = 100;
      start = cycle;
      while (!(tx_packet[link] == flow[0] && tx_offset[link] >= flow[0].out_length(link) - left)) begin
        @(posedge vif.core_clk);
        if (cycle - start > 1000) begin
          fail($sformatf("bench setup: %s did not reach %0d bytes before its end on tx%0d",
                         flow[0].describe(), left, link));
          break;
        end
      end
      tx_ready_percent[link] = 0;
      wait_cycles(60);
      if (flow[0].delivered) fail("bench setup: the long packet ended before the failure");

      reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << link));
      wait_cycles(2 * START_WINDOW);
      tx_ready_percent[link] = 100;
      wait_quiet(60, 4000, "failure behind a stalled packet");
      if (flow[0].out_link != link)
        fail($sformatf("%s, started before link %0d failed, left on tx%0d", flow[0].describe(), link,
                       flow[0].out_link));
      for (int i = 1; i < flow.size(); i++)
        if (flow[i].out_link != alternate)
          fail($sformatf("%s, unstarted when link %0d failed with %0d bytes of the packet ahead left, left on tx%0d instead of tx%0d",
                         flow[i].describe(), link, left, flow[i].out_link, alternate));
      note($sformatf("the first packet behind it left tx%0d %0d cycles after the last beat on tx%0d", alternate,
                     flow[1].out_first_cycle - flow[0].out_last_cycle, link));
      reg_write(REG_LINK_UP, 32'h3F);
      wait_cycles(30);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
    endtask

    // a read of RESERVE met by a core reset of 2 to 6 core cycles, asserted 6.4 ns after the edge
    // that samples the read's address phase; hclk drifts against core_clk from round to round
    task test_read_reset();
      logic [31:0] value;
      bit error;
      bit aborted;
      int length;
      int okays;
      int refusals;
      okays = 0;
      refusals = 0;
      for (int round = 0; round < 40; round++) begin
        length = 2 + round % 5;
        reg_write(REG_RESERVE, 32'h19F);
        repeat (round % 3) @(posedge vif.core_clk);
        fork
          ahb_access(1'b0, REG_RESERVE, '0, 3'd2, value, error, aborted);
          begin
            do begin
              @(posedge vif.hclk);
              #0.01;
            end while (ahb_phase == 0);
            #(ahb_address_time + 2.5 + 6.4 - $realtime);
            core_reset_begin();
            #(length * core_period);
            core_reset_end();
          end
        join
        if (aborted)
          fail($sformatf("read of RESERVE met by a core reset of %0d cycles got no response", length));
        else if (error)
          refusals++;
        else if (value !== 32'h19F)
          fail($sformatf("read of RESERVE met by a core reset of %0d cycles ended with OKAY and %08h, expected ERROR or 0000019f",
                         length, value));
        else
          okays++;
        repeat (8) @(posedge vif.hclk);
        wait_table_clear();
      end
      note($sformatf("reads of RESERVE met by a core reset: %0d ERROR, %0d OKAY", refusals, okays));
      check_outcomes("reads met by a core reset");
    endtask

    // rated load with the writers in step

    // After a core reset the bank pointer of link k is k, so a first PDU of (8 - k) mod 8 words
    // brings every ingress to bank 0, and other first PDUs to other banks. All six ingresses then
    // send back-to-back PDUs of one size in the same cycle, each to its own egress. Every egress
    // must send one beat a cycle over the window, and nothing may be dropped.
    task step_phase(int pdu_bytes, int offsets [NUM_LINKS], string how, int window);
      int egress;
      int per_link;
      int slowest;
      longint start;
      string what;
      what = $sformatf("%0d-byte PDUs from writers %s (first PDUs of %0d, %0d, %0d, %0d, %0d and %0d words)",
                       pdu_bytes, how, offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], offsets[5]);
      @(posedge vif.core_clk);
      #0.3;
      core_reset_begin();
      wait_cycles(4);
      core_reset_end();
      repeat (8) @(posedge vif.hclk);
      wait_table_clear();
      standard_routes();
      extra_routes();
      child_credit_all(4095);
      for (int k = 0; k < NUM_LINKS; k++) begin
        egress = (k + 1) % NUM_LINKS;
        standard_queue(egress, 0);
        connect(k, 0, rid_of(egress), 4 * egress);
      end
      for (int k = 0; k < NUM_LINKS; k++)
        if (offsets[k] > 0) send_data(k, 0, rid_of((k + 1) % NUM_LINKS), 3 + 16 * offsets[k]);
      wait_quiet(30, 2000, $sformatf("%s: bank offsets", what));
      check_outcomes($sformatf("%s: bank offsets", what));

      per_link = (200 + window + 100) / ((pdu_bytes + 7) / 8);
      start = cycle + 10;
      for (int k = 0; k < NUM_LINKS; k++) begin
        bap_packet packet;
        egress = (k + 1) % NUM_LINKS;
        for (int i = 0; i < per_link; i++) begin
          packet = make_packet(k, 0, any_rid(egress), pdu_bytes);
          packet.send_at = start;
          send(packet);
        end
      end
      wait_cycles(210);
      measure_cycles = 0;
      for (int i = 0; i < 2 * NUM_LINKS; i++) measure_beats[i] = 0;
      measure_on = 1'b1;
      wait_cycles(window);
      measure_on = 1'b0;
      slowest = NUM_LINKS;
      for (int k = 0; k < NUM_LINKS; k++)
        if (slowest == NUM_LINKS || measure_beats[NUM_LINKS + k] < measure_beats[NUM_LINKS + slowest])
          slowest = k;
      note($sformatf("%s: tx%0d sent %0d beats in %0d cycles, the fewest of the six egresses", what,
                     slowest, measure_beats[NUM_LINKS + slowest], measure_cycles));
      // link 5 sends no header, so it needs fewer beats than its ingress took, one PDU's worth of slack
      for (int k = 0; k < NUM_LINKS; k++) begin
        int source;
        int expected;
        source = (k + NUM_LINKS - 1) % NUM_LINKS;
        expected = int'(measure_cycles);
        if (k == 5) expected = int'(measure_beats[source]) * 8 * ((pdu_bytes - 3 + 7) / 8) / (8 * ((pdu_bytes + 7) / 8))
                               - (pdu_bytes - 3 + 7) / 8;
        if (int'(measure_beats[NUM_LINKS + k]) < expected)
          fail($sformatf("%s: tx%0d sent %0d beats in %0d cycles, rx%0d took %0d", what, k,
                         measure_beats[NUM_LINKS + k], measure_cycles, source, measure_beats[source]));
      end
      wait_quiet(60, 8000, what);
      check_outcomes(what);
    endtask

    task test_step_load();
      int sizes [4] = '{64, 67, 131, 259};
      int offsets [NUM_LINKS];
      for (int k = 0; k < NUM_LINKS; k++) offsets[k] = (8 - k) % 8;
      foreach (sizes[i]) step_phase(sizes[i], offsets, "in step", 600);
    endtask

    task test_step_in_step();
      int offsets [NUM_LINKS];
      for (int k = 0; k < NUM_LINKS; k++) offsets[k] = (8 - k) % 8;
      step_phase(64, offsets, "in step", 600);
    endtask

    task test_step_offsets();
      int offsets [NUM_LINKS];
      for (int k = 0; k < NUM_LINKS; k++) offsets[k] = rng.range(0, 7);
      step_phase(64, offsets, "at random bank offsets", 3000);
    endtask

    // one draw of test=step_offsets that fell short while each scheduler prepared its next packet behind
    // the reads of the one ahead
    task test_step_uneven();
      int offsets [NUM_LINKS] = '{3, 4, 0, 3, 5, 4};
      step_phase(64, offsets, "at uneven bank offsets", 3000);
    endtask

    // Five ingresses send 64-byte PDUs at one beat a cycle to one egress and the sixth to another.
    // The first egress has a backlog of stored packets throughout, so it must send one beat a cycle,
    // while the admission drops what does not fit.
    task test_incast_backlog();
      int target;
      int single;
      int per_link;
      int window;
      longint start;
      bap_packet packet;
      target = rng.range(0, NUM_LINKS - 1);
      single = (target + 1 + rng.range(0, NUM_LINKS - 2)) % NUM_LINKS;
      window = 1000;
      standard_routes();
      extra_routes();
      child_credit_all(4095);
      // the incast queue is held to 48 cells, so that it leaves descriptors for the other flow
      set_queue(4 * target, target, 8 + target, 16 + target, 48);
      standard_queue(single, 0);
      for (int k = 0; k < NUM_LINKS; k++)
        connect(k, 0, rid_of(k == target ? single : target), 4 * (k == target ? single : target));
      per_link = (300 + window + 100) / 8;
      start = cycle + 10;
      for (int k = 0; k < NUM_LINKS; k++)
        for (int i = 0; i < per_link; i++) begin
          packet = make_packet(k, 0, any_rid(k == target ? single : target), 64);
          packet.send_at = start;
          if (k != target) begin
            packet.outcome = OUTCOME_MAY_DROP;
            packet.outcome_fixed = 1'b1;
          end
          send(packet);
        end
      wait_cycles(310);
      measure_cycles = 0;
      for (int i = 0; i < 2 * NUM_LINKS; i++) measure_beats[i] = 0;
      measure_on = 1'b1;
      wait_cycles(window);
      measure_on = 1'b0;
      note($sformatf("incast of five ingresses into tx%0d: %0d beats in %0d cycles; tx%0d %0d beats",
                     target, measure_beats[NUM_LINKS + target], measure_cycles, single,
                     measure_beats[NUM_LINKS + single]));
      if (measure_beats[NUM_LINKS + target] != measure_cycles)
        fail($sformatf("incast into tx%0d with stored packets waiting: %0d beats in %0d cycles",
                       target, measure_beats[NUM_LINKS + target], measure_cycles));
      if (measure_beats[NUM_LINKS + single] != measure_cycles)
        fail($sformatf("tx%0d beside the incast: %0d beats in %0d cycles, rx%0d took %0d", single,
                       measure_beats[NUM_LINKS + single], measure_cycles, target,
                       measure_beats[target]));
      wait_quiet(60, 20000, "incast with a backlog");
      check_outcomes("incast with a backlog");
    endtask

    // Five ingresses send PDUs of 9 to 70 bytes into tx2, half of them one stored word long,
    // while tx2 takes beats at 20% to 97%. Many short packets are then read in full before
    // their first beat, and the idle checks expect every cell and descriptor back.
    task test_short_incast();
      int pdu_bytes;
      standard_routes();
      extra_routes();
      standard_queue(2, 0);
      standard_queue(2, 1);
      for (int k = 0; k < NUM_LINKS; k++) begin
        connect(k, 2 * k, rid_of(2), 8);
        connect(k, 2 * k + 1, rid_of(2), 9);
      end
      child_credit_all(4095);
      default_outcome = OUTCOME_MAY_DROP;
      for (int round = 0; round < 12; round++) begin
        tx_ready_percent[2] = 20 + 7 * round;
        for (int i = 0; i < 60; i++)
          for (int k = 0; k < NUM_LINKS; k++) begin
            if (k == 2) continue;
            pdu_bytes = rng.chance(50) ? rng.range(9, 19) : rng.range(20, 70);
            send_data(k, 2 * k + int'(rng.chance(50)), any_rid(2), pdu_bytes);
          end
        wait_quiet(100, 20000, $sformatf("short incast round %0d", round));
      end
      tx_ready_percent[2] = 100;
      default_outcome = OUTCOME_DELIVER;
      check_outcomes("short incast");
    endtask

    // A one-word PDU from rx2 to tx0 waits before its last beat until tx0 has committed it, while four
    // other ingresses keep the link RAM busy with one-word PDUs to the child and local links. Link 0
    // then fails by a BH RLF indication on rx0 at an offset from that last beat and recovers a few
    // cycles later. At some offsets the packet moves into the parking register in the cycle of the
    // flush, and it must still go back to its queue and be sent.
    task test_flush_park();
      bap_packet packet;
      bap_packet link_event;
      byte unsigned body [$];
      longint release_at;
      standard_routes();
      standard_queue(0, 0);
      standard_queue(3, 0);
      standard_queue(4, 0);
      standard_queue(5, 0);
      connect(2, 1, rid_of(0), 0);
      connect(1, 0, rid_of(3), 12);
      connect(3, 0, rid_of(4), 16);
      connect(4, 0, rid_of(5), 20);
      connect(5, 0, rid_of(3), 12);
      child_credit_all(4095);
      for (int recover = 5; recover <= 10; recover++)
        for (int offset = 0; offset <= 4; offset++) begin
          for (int k = 1; k < NUM_LINKS; k++) begin
            if (k == 2) continue;
            for (int i = 0; i < 20; i++) send_data(k, 0, rid_of(k == 1 || k == 5 ? 3 : k + 1), 19);
          end

          // two of the three beats, then the hold
          packet = make_packet(2, 1, rid_of(0), 19);
          rx_gap_percent[2] = 100;
          rx_inner_gaps[2] = 1'b1;
          send(packet);
          wait_cycles(2);
          rx_gap_percent[2] = 0;
          while (!(rx_current[2] == packet && rx_offset[2] >= 8)) @(posedge vif.core_clk);
          rx_gap_percent[2] = 100;
          release_at = cycle + 12;

          // failure and recovery of link 0 around the last beat
          body.delete();
          link_event = control_pdu(0, TYPE_RLF, body, 3'b000, 0);
          link_event.send_at = release_at + offset;
          send(link_event);
          body.push_back(8'h5A);
          link_event = control_pdu(0, TYPE_RECOVERY, body, 3'b011, 0);
          link_event.send_at = release_at + offset + recover;
          send(link_event);
          while (cycle < release_at) @(posedge vif.core_clk);
          rx_gap_percent[2] = 0;
          rx_inner_gaps[2] = 1'b0;
          wait_quiet(100, 5000, $sformatf("flush and park, failure %0d cycles after the last beat, recovery %0d later",
                                          offset, recover));
        end
      check_outcomes("flush and park");
    endtask

    // Link L fails while txL holds packets of a route whose alternate is child link K, and K's own
    // queues hold packets too. Every queue that K serves uses channel c, whose credit stays 0 until
    // the failed link's packets are back in their queues, so K's scheduler finds both kinds of queue
    // offered once the credit is written. Remapped queues are served first, so every remapped packet
    // must leave txK before the first packet of K's own queues. K, L, the queues, the ingresses and
    // the spacing of the arrivals change from round to round.
    task test_remapped_ahead();
      int late_rounds;
      standard_routes();
      late_rounds = 0;
      for (int round = 0; round < 6; round++) remapped_ahead_round(round, late_rounds);
      note($sformatf("remapped queues ahead of own queues: %0d of 6 rounds sent an own packet first",
                     late_rounds));
      check_outcomes("remapped queues ahead of own queues");
    endtask

    task remapped_ahead_round(int round, inout int late_rounds);
      bap_packet flow [$];
      bap_packet order [$];
      bap_packet packet;
      bap_packet last_remapped;
      bap_packet first_own;
      int child;
      int failed;
      int channel;
      int failed_channel;
      int remap_count;
      int own_count;
      int spacing;
      int queues [$];
      int ingresses [$];
      int remap_ingresses;
      int own_ingresses;
      int remap_sent;
      int own_sent;
      int swap;
      int pick;
      logic [63:0] entry;
      longint start;
      string queue_order;

      // link pair, channel and queues of this round
      child = 2 + (round + rng.range(0, 2)) % 3;
      failed = (child + 1 + rng.range(0, NUM_LINKS - 2)) % NUM_LINKS;
      channel = rng.range(0, 31);
      failed_channel = (channel + 1) % 32;
      remap_count = 1 + round % 3;
      own_count = rng.range(1, 3);
      spacing = rng.range(0, 12);
      for (int q = 0; q < num_queues; q++) queues.push_back(q);
      for (int i = 0; i < remap_count + own_count; i++) begin
        pick = rng.range(i, num_queues - 1);
        swap = queues[i];
        queues[i] = queues[pick];
        queues[pick] = swap;
      end
      for (int k = 0; k < NUM_LINKS; k++) ingresses.push_back(k);
      for (int i = 0; i < NUM_LINKS - 1; i++) begin
        pick = rng.range(i, NUM_LINKS - 1);
        swap = ingresses[i];
        ingresses[i] = ingresses[pick];
        ingresses[pick] = swap;
      end
      remap_ingresses = rng.range(2, 4);
      own_ingresses = rng.range(2, 4);

      // route to L with K as alternate, queues of both kinds on channel c of K
      set_route(rid_of(failed), 0, failed, child, 1'b1);
      for (int j = 0; j < remap_count; j++) set_queue(queues[j], failed, failed_channel, channel, 256);
      for (int j = 0; j < own_count; j++)
        set_queue(queues[remap_count + j], child, channel, channel, 256);
      for (int i = 0; i < NUM_LINKS; i++) begin
        entry = model.map[32 * ingresses[i] + 28];
        entry = model.map_with(entry, failed, 1'b1, queues[i % remap_count]);
        entry = model.map_with(entry, child, 1'b1, queues[remap_count + i % own_count]);
        set_map_entry(ingresses[i], 28, entry);
      end
      if (failed >= 2 && failed <= 4) set_credit(failed, failed_channel, 4095);
      set_credit(child, channel, 0);

      // six PDUs of each route, interleaved, while txL takes nothing
      tx_ready_percent[failed] = 0;
      start = cycle + 10;
      remap_sent = 0;
      own_sent = 0;
      for (int i = 0; i < 12; i++) begin
        if (own_sent == 6 || (remap_sent < 6 && rng.chance(50))) begin
          packet = make_packet(ingresses[remap_sent % remap_ingresses], 28, rid_of(failed), 63);
          remap_sent++;
        end else begin
          packet = make_packet(ingresses[NUM_LINKS - 1 - own_sent % own_ingresses], 28, rid_of(child),
                               63);
          own_sent++;
        end
        packet.send_at = start + i * spacing;
        flow.push_back(packet);
        send(packet);
      end
      wait_sent(100);

      // failure of L, then credit for channel c of K
      reg_write(REG_LINK_UP, 32'h3F & ~(32'h1 << failed));
      tx_ready_percent[failed] = 100;
      wait_cycles(60);
      set_credit(child, channel, 4095);
      wait_quiet(60, 4000, $sformatf("remapped queues ahead of own queues, round %0d", round));

      // order on txK
      foreach (flow[i]) if (flow[i].out_link == child) order.push_back(flow[i]);
      order.sort() with (item.present_cycle);
      last_remapped = null;
      first_own = null;
      queue_order = "";
      foreach (order[i]) begin
        if (order[i].normal_link == child) queue_order = {queue_order, $sformatf(" own %0d", order[i].queue)};
        else queue_order = {queue_order, $sformatf(" %0d", order[i].queue)};
        if (order[i].normal_link == failed) last_remapped = order[i];
        else if (first_own == null) first_own = order[i];
      end
      if (order.size() < 11 || last_remapped == null || first_own == null)
        fail($sformatf("bench setup: round %0d sent %0d of 12 packets on tx%0d", round, order.size(), child));
      else if (first_own.present_cycle < last_remapped.present_cycle) begin
        late_rounds++;
        fail($sformatf("remapped queues ahead of own queues, round %0d: %s of link %0d's own queue left tx%0d before %s remapped from link %0d; queues in order:%s",
                       round, first_own.describe(), child, child, last_remapped.describe(), failed, queue_order));
      end else
        note($sformatf("round %0d, link %0d remapped to tx%0d, channel %0d: queues in order:%s", round, failed, child,
                       channel, queue_order));

      reg_write(REG_LINK_UP, 32'h3F);
      set_route(rid_of(failed), 0, failed, failed < 2 ? 1 - failed : 0, failed < 2);
      reg_write(REG_IRQ_STATUS, 32'h3F3F);
      wait_cycles(20);
    endtask

    function new(virtual bap_tb_if bus);
      vif = bus;
      for (int k = 0; k < NUM_LINKS; k++) begin
        rx_pending[k] = new();
        short_expect[k] = new();
        tx_collect[k] = new();
      end
    endfunction

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      gap_log = $test$plusargs("gap_log");
      // a bound may be set tighter, never looser, to see the check fail
      void'($value$plusargs("gap_read=%d", gap_read));
      void'($value$plusargs("gap_finish=%d", gap_finish));
      void'($value$plusargs("gap_next=%d", gap_next));
      if (gap_read > GAP_READ_BOUND) gap_read = GAP_READ_BOUND;
      if (gap_finish > GAP_FINISH_BOUND) gap_finish = GAP_FINISH_BOUND;
      if (gap_next > GAP_NEXT_BOUND) gap_next = GAP_NEXT_BOUND;
      rng = new(seed ^ 32'(test_name.len() * 7919));
      model = new();
      for (int k = 0; k < NUM_LINKS; k++)
        for (int c = 0; c < NUM_CHANNELS; c++) credit_busy_until[k][c] = 0;
      note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
      power_up();
      case (test_name)
        "workload": begin
          test_throughput(64, 2400, "port_throughput_pct");
          test_step_in_step();
          test_step_uneven();
        end
        "size72": test_throughput(72, 1200, "port_throughput_72_pct");
        "latency": test_latency();
        "remap_latency": remap_latency();
        "gaps": test_gaps();
        "incast": begin
          test_incast();
          test_incast_backlog();
          test_short_incast();
        end
        "credit": test_credit();
        "local": test_local();
        "queue_turns": begin
          standard_routes();
          queue_turns();
        end
        "resets": test_resets();
        "failover": begin
          test_failover();
          test_remap_start();
          test_failover_taken();
          test_failover_taken_child();
          test_flush_park();
          test_remapped_ahead();
          test_remap_first_beat();
        end
        "control": test_control();
        "tables": test_tables();
        "remap_start": test_remap_start();
        "failover_taken": test_failover_taken();
        "feedback_stall": test_feedback_stall();
        "reset_pulse": test_reset_pulse();
        "read_reset": test_read_reset();
        "started_pair": started_pair_rounds();
        "hairpin": test_hairpin();
        "failover_taken_child": test_failover_taken_child();
        "step_load": test_step_load();
        "step_offsets": test_step_offsets();
        "incast_backlog": test_incast_backlog();
        "short_incast": test_short_incast();
        "flush_park": test_flush_park();
        "remapped_ahead": test_remapped_ahead();
        "remap_first_beat": test_remap_first_beat();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      gap_summary();
      finish_run();
    endtask

  endclass

endpackage
