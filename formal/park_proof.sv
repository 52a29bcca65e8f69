module park_proof
  import bap_pkg::*;
#(
  parameter int LINK = 2,
  parameter int NUM_QUEUES = 24
) (
  input  logic                              clk,
  input  logic                              reset_request,

  input  logic                              rd_gnt,
  input  logic                              lr_gnt,
  input  logic                              lr_valid,
  input  logic [31:0]                       lr_entry,
  input  logic [NUM_LINKS-1:0]              ip_active,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]  ip_desc,
  input  logic [NUM_LINKS-1:0][WCNT_W-1:0]  ip_words,
  input  logic [NUM_LINKS-1:0]              ip_started,
  input  logic [NUM_QUEUES-1:0]             qe_valid,
  input  logic [NUM_QUEUES-1:0]             qe_remap,
  input  logic [NUM_QUEUES-1:0][LINK_W-1:0] qe_link,
  input  logic [NUM_LINKS-1:0]              qe_wait,
  input  logic                              dr_valid,
  input  logic [LINK_W-1:0]                 dr_link,
  input  logic                              dr_accept,
  input  logic                              dr_push,
  input  logic [DESC_W-1:0]                 dr_desc,
  input  logic [CELL_W-1:0]                 dr_c0,
  input  logic [BANK_W-1:0]                 dr_b0,
  input  logic [RID_W-1:0]                  dr_rid,
  input  logic [LINK_W-1:0]                 dr_ilink,
  input  logic [CHAN_W-1:0]                 dr_chan,
  input  logic [QID_W-1:0]                  dr_queue,
  input  logic                              dr_drain,
  input  logic                              dr_silent,
  input  logic [NUM_DESC-1:0]               desc_aborted,
  input  logic [31:0]                       cr_nonzero,
  input  logic [31:0]                       cr_multiple,
  input  logic                              link_down,
  input  logic                              gb_ack,
  input  logic                              tx_tready,
  input  logic [13:0]                       take_last_byte
);

  localparam int SLOTS = 3;

  // reset in the first cycle, and later whenever the solver asks for one
  logic first = 1'b1;
  logic rst;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign rst = first || reset_request;

  // scheduler and egress
  logic                rd_req;
  logic                lr_req;
  logic                gb_req;
  logic                eg_begin;
  logic                eg_drop;
  logic [RID_W-1:0]    eg_rid;
  logic [CHAN_W-1:0]   eg_chan;
  logic [10:0]         eg_drop_words;
  logic                eg_end;
  logic [14:0]         eg_length;
  logic                eg_full_valid;
  logic [10:0]         eg_full;
  logic                eg_free;
  logic                eg_packet_free;
  logic                eg_hold;
  logic                eg_flush;
  logic                eg_started;
  logic                eg_quiet;
  logic                rd_valid;

  bap_egress_sched #(
    .LINK       (LINK),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched (
    .clk            (clk),
    .rst            (rst),
    .rd_req         (rd_req),
    .rd_bank        (),
    .rd_row         (),
    .rd_drain       (),
    .rd_urgent      (),
    .rd_gnt         (rd_gnt),
    .lr_req         (lr_req),
    .lr_cell        (),
    .lr_gnt         (lr_gnt),
    .lr_valid       (lr_valid),
    .lr_entry       (lr_entry),
    .free_valid     (),
    .free_cell      (),
    .free_source    (),
    .st_valid       (),
    .st_link        (),
    .st_desc        (),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),
    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (),
    .dq_queue       (),
    .push_ok        (),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (cr_nonzero),
    .cr_multiple    (cr_multiple),
    .sp_valid       (),
    .sp_chan        (),
    .df_valid       (),
    .df_desc        (),
    .df_silent      (),
    .cf_valid       (),
    .cf_queue       (),
    .busy           (),
    .link_down      (link_down),
    .gb_req         (gb_req),
    .gb_queue       (),
    .gb_desc        (),
    .gb_ack         (gb_ack),
    .gb_pending     (),
    .rf_valid       (),
    .rf_chan        (),
    .eg_begin       (eg_begin),
    .eg_drop        (eg_drop),
    .eg_rid         (eg_rid),
    .eg_chan        (eg_chan),
    .eg_drop_words  (eg_drop_words),
    .eg_end         (eg_end),
    .eg_length      (eg_length),
    .eg_full_valid  (eg_full_valid),
    .eg_full        (eg_full),
    .eg_free        (eg_free),
    .eg_packet_free (eg_packet_free),
    .eg_hold        (eg_hold),
    .eg_flush       (eg_flush),
    .eg_started     (eg_started),
    .eg_quiet       (eg_quiet)
  );

  bap_egress #(
    .LINK (LINK)
  ) u_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .rd_valid       (rd_valid),
    .rd_data        ('0),
    .tx_tdata       (),
    .tx_tkeep       (),
    .tx_tlast       (),
    .tx_tuser       (),
    .tx_tvalid      (),
    .tx_tready      (tx_tready),
    .eg_begin       (eg_begin),
    .eg_drop        (eg_drop),
    .eg_rid         (eg_rid),
    .eg_chan        (eg_chan),
    .eg_drop_words  (eg_drop_words),
    .eg_end         (eg_end),
    .eg_length      (eg_length),
    .eg_full_valid  (eg_full_valid),
    .eg_full        (eg_full),
    .eg_free        (eg_free),
    .eg_packet_free (eg_packet_free),
    .eg_hold        (eg_hold),
    .eg_flush       (eg_flush),
    .eg_started     (eg_started),
    .eg_quiet       (eg_quiet),
    .fb_start       (1'b0),
    .fb_share       ('0),
    .fb_channel     ('0),
    .fb_mask        ('0)
  );

  // A read granted in one cycle is in the bank in the next and in the first
  // read-data buffer in the one after, so the egress sees it two cycles on.
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_bank <= rd_gnt;
      rd_valid <= read_bank;
    end
  end

  // last byte of each held packet (its length less one), chosen when it is taken
  logic [SLOTS-1:0][13:0] last_byte;
  logic [SLOTS-1:0][13:0] last_byte_next;
  logic [1:0]             load_slot;
  logic [SLOTS-1:0][10:0] packet_words;
  logic [10:0]            take_words;

  always_comb begin
    last_byte_next = last_byte;
    if (u_sched.shift) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        last_byte_next[s] = last_byte[s + 1];
      end
      last_byte_next[SLOTS - 1] = '0;
    end
    load_slot = u_sched.count - 2'(u_sched.shift);
    if (u_sched.take) begin
      last_byte_next[load_slot] = take_last_byte;
    end
    for (int s = 0; s < SLOTS; s++) begin
      packet_words[s] = 11'(last_byte[s][13:4]) + 11'd1;
    end
    take_words = 11'(take_last_byte[13:4]) + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_byte <= '0;
    end else begin
      last_byte <= last_byte_next;
    end
  end

  // cell whose link entry answers the fetch
  logic       entry_answer;
  logic [1:0] entry_slot;
  logic [6:0] entry_index;
  logic [13:0] entry_last_byte;

  always_comb begin
    entry_answer = u_sched.fetch_wait && lr_valid && !u_sched.fetch_orphan;
    entry_slot = u_sched.fetch_ahead ? 2'd0 : u_sched.fetch_slot;
    entry_last_byte = last_byte[entry_slot];
    entry_index = u_sched.fetch_ahead ? u_sched.ctx_index[0] + 7'd1 : u_sched.ctx_index[entry_slot];
  end

  // legal environment
  always_comb begin
    if (!rst) begin
      // the queue manager acknowledges only a give-back that is requested
      assume (!gb_ack || gb_req);

      // a scheduler holds at most three packets, and takes one only in answer to its request or as a handover
      // while it holds nothing
      assume (!u_sched.take || u_sched.count - 2'(u_sched.shift) <= 2'd2);
      if (dr_valid && dr_link == LINK_W'(LINK)) begin
        assume (dr_push ? (u_sched.count == '0 && !u_sched.park_valid) : u_sched.dq_pending);
      end

      // a bank arbiter grants only a request
      assume (!rd_gnt || rd_req);

      // an ingress links a cell as the packet's last exactly at its last cell, with its tail bytes
      if (entry_answer && entry_index <= entry_last_byte[13:7]) begin
        assume (lr_entry[8] == (entry_index == entry_last_byte[13:7]));
        if (lr_entry[8]) begin
          assume (lr_entry[15:9] == entry_last_byte[6:0]);
        end
      end

      // an ingress never reports more words written than the packet holds
      for (int s = 0; s < SLOTS; s++) begin
        if (u_sched.in_progress[s]) begin
          assume (11'(ip_words[u_sched.ctx_ilink[s]]) <= packet_words[s]);
        end
      end
      if (u_sched.take && u_sched.take_progress) begin
        assume (u_sched.take_written <= take_words);
      end
    end
  end

  // a packet that has left its ingress does not return to it, and its count of written words only grows
  logic [SLOTS-1:0]       left;
  logic [SLOTS-1:0]       left_next;
  logic [SLOTS-1:0][10:0] seen;
  logic [SLOTS-1:0][10:0] seen_next;
  logic [SLOTS-1:0]       seen_in;
  logic [SLOTS-1:0]       seen_in_next;

  always_comb begin
    left_next = left;
    seen_next = seen;
    seen_in_next = seen_in;
    for (int s = 0; s < SLOTS; s++) begin
      if (u_sched.ctx_valid[s] && (u_sched.settled[s] || seen_in[s]) && !u_sched.in_progress[s]) begin
        left_next[s] = 1'b1;
      end
      if (u_sched.in_progress[s]) begin
        seen_next[s] = u_sched.written[s];
        seen_in_next[s] = 1'b1;
      end
    end
    if (u_sched.shift) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        left_next[s] = left_next[s + 1];
        seen_next[s] = seen_next[s + 1];
        seen_in_next[s] = seen_in_next[s + 1];
      end
      left_next[SLOTS - 1] = 1'b0;
      seen_next[SLOTS - 1] = '0;
      seen_in_next[SLOTS - 1] = 1'b0;
    end
    if (u_sched.take) begin
      left_next[load_slot] = !u_sched.take_progress && !u_sched.dr_push;
      seen_next[load_slot] = u_sched.take_progress ? u_sched.take_written : '0;
      seen_in_next[load_slot] = u_sched.take_progress;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left <= '0;
      seen <= '0;
      seen_in <= '0;
    end else begin
      left <= left_next;
      seen <= seen_next;
      seen_in <= seen_in_next;
    end
  end

  always_comb begin
    if (!rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (u_sched.ctx_valid[s]) begin
          assume (!(left[s] && u_sched.in_progress[s]));
          assume (!u_sched.in_progress[s] || u_sched.written[s] >= seen[s]);
        end
      end
    end
  end

  // checks begin once reset has been high
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // cycle after a flush, and the two cases that the checks are about
  logic flushed;
  logic late_last;
  logic late_seen;
  logic flush_parked;
  logic flush_parked_seen;

  assign late_last = u_sched.rd_req && rd_gnt && u_sched.read_steady && u_sched.ctx_ent_last[0]
                     && u_sched.offset == {1'b0, u_sched.ctx_ent_bytes[0][6:4]} && !u_sched.head_started
                     && u_sched.park_valid;
  assign flush_parked = u_sched.flush_now && u_sched.leave_unstarted;

  always_ff @(posedge clk) begin
    flushed <= !rst && u_sched.flush_now;
    if (rst) begin
      late_seen <= 1'b0;
      flush_parked_seen <= 1'b0;
    end else begin
      late_seen <= late_seen || late_last;
      flush_parked_seen <= flush_parked_seen || flush_parked;
    end
  end

  always_comb begin
    if (reset_seen && !rst) begin
`ifdef FLUSH_STARTED
`elsif FLUSH_PARK
      // after a flush, a parked packet that has not started is marked for its queue, also one that parked in the flush cycle
      assert (!(flushed && u_sched.park_valid && !u_sched.park_started && !u_sched.park_return));
`else
      // a packet parks only while the register is free, as the scheduler's own assertion requires
      assert (!(u_sched.leave_unstarted && u_sched.park_valid));
`endif
      // the last word granted while the register is taken, and that packet parking later
      cover (late_last);
      cover (late_seen && !late_last && u_sched.leave_unstarted);
      // a packet that parks in the flush cycle, and its give-back
      cover (flush_parked);
      cover (flush_parked_seen && gb_ack && u_sched.gb_from_park);
    end
  end

  // flush condition of mutant 20, which lacks the head_started term
  logic rest_flush;

  assign rest_flush = u_sched.down && u_sched.down_age == 2'd3 && u_sched.need_flush && !u_sched.gb_phase && !u_sched.rd_req
                      && u_sched.read_idle == 2'd3 && !u_sched.cell_pending && !u_sched.done_pending && eg_quiet && !eg_free
                      && !eg_packet_free && !u_sched.dq_pending;

`ifdef FLUSH_STARTED
`include "flush_started.svh"
`endif

`ifdef FLUSH_COVER
  always_comb begin
    if (reset_seen && !rst) begin
      cover (u_sched.flush_now && u_sched.ctx_valid[0] && !u_sched.ctx_silent[0]);
      cover (u_sched.flush_now && u_sched.ctx_valid[0] && u_sched.ctx_begun[0]);
    end
  end
`endif

endmodule
