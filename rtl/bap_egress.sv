module bap_egress
  import bap_pkg::*;
#(
  parameter int LINK = 0,
  parameter int BUFFER_WORDS = 8,
  parameter int PACKET_SLOTS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                rd_valid,
  input  logic [WORD_W-1:0]   rd_data,

  output logic [63:0]         tx_tdata,
  output logic [7:0]          tx_tkeep,
  output logic                tx_tlast,
  output logic [CHAN_W-1:0]   tx_tuser,
  output logic                tx_tvalid,
  input  logic                tx_tready,

  input  logic                eg_begin,
  input  logic                eg_drop,
  input  logic [RID_W-1:0]    eg_rid,
  input  logic [CHAN_W-1:0]   eg_chan,
  input  logic [10:0]         eg_drop_words,
  input  logic                eg_end,
  input  logic [14:0]         eg_length,
  input  logic                eg_full_valid,
  input  logic [10:0]         eg_full,
  output logic                eg_free,
  output logic                eg_packet_free,
  input  logic                eg_hold,
  input  logic                eg_flush,
  output logic                eg_started,
  output logic                eg_quiet,

  input  logic                fb_start,
  input  logic [8:0]          fb_share,
  input  logic [CHAN_W-1:0]   fb_channel,
  input  logic [31:0]         fb_mask
);

  localparam bit HEADER = (LINK != 5);
  localparam bit FEEDBACK = (LINK <= 1);
  localparam int HEAD_BYTES = HEADER ? 3 : 0;

  function automatic int index_width(input int entries);
    index_width = 1;
    while ((1 << index_width) < entries) begin
      index_width = index_width + 1;
    end
  endfunction

  localparam int WP = index_width(BUFFER_WORDS);
  localparam int PP = index_width(PACKET_SLOTS);

  function automatic logic [7:0] keep_mask(input logic [3:0] bytes);
    keep_mask = 8'hFF >> (4'd8 - bytes);
  endfunction

  // read buffer, each word on a clock that runs only when that word is written, so no word needs a hold mux
  logic [WORD_W-1:0]               words [BUFFER_WORDS];
  logic [WP-1:0]                   write_ptr;
  logic [WP-1:0]                   read_ptr;
  logic [WP:0]                     word_count;
  (* keep *) logic                 word_pop;
  logic [WORD_W-1:0]               head_word;

  for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_word
    logic              word_clk;
    logic              word_load;
    logic [WORD_W-1:0] word;

    assign word_load = rst || (rd_valid && write_ptr == WP'(w));

    bap_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= rd_data;
      end
    end

    assign words[w] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (rd_valid) begin
      write_ptr <= (32'(write_ptr) == BUFFER_WORDS - 1) ? '0 : write_ptr + 1'b1;
    end
  end

  assign head_word = words[read_ptr];

  logic [WP-1:0] read_step;
  logic [WP:0]   count_written;

  assign read_step = (32'(read_ptr) == BUFFER_WORDS - 1) ? '0 : read_ptr + 1'b1;
  assign count_written = word_count + (WP + 1)'(rd_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      word_count <= '0;
      eg_free <= 1'b0;
    end else if (eg_flush) begin
      read_ptr <= write_ptr;
      word_count <= '0;
      eg_free <= 1'b0;
    end else begin
      read_ptr <= word_pop ? read_step : read_ptr;
      word_count <= word_pop ? count_written - 1'b1 : count_written;
      eg_free <= word_pop;
    end
  end

  // packets announced by the scheduler
  logic [PACKET_SLOTS-1:0]             pk_drop;
  logic [PACKET_SLOTS-1:0][RID_W-1:0]  pk_rid;
  logic [PACKET_SLOTS-1:0][CHAN_W-1:0] pk_chan;
  logic [PACKET_SLOTS-1:0]             pk_known;
  logic [PACKET_SLOTS-1:0][14:0]       pk_length;
  logic [PP-1:0]                       pk_write;
  logic [PP-1:0]                       pk_read;
  logic [PP-1:0]                       pk_open;
  logic [PP:0]                         pk_count;
  (* keep *) logic                     pk_pop;
  logic                                drop_free;
  logic                                drop_free_late;
  logic                                out_data_last;

  function automatic logic [PP-1:0] slot_step(input logic [PP-1:0] slot);
    slot_step = (32'(slot) == PACKET_SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  // next contents of the slots
  logic [PACKET_SLOTS-1:0]             n_drop;
  logic [PACKET_SLOTS-1:0][RID_W-1:0]  n_rid;
  logic [PACKET_SLOTS-1:0][CHAN_W-1:0] n_chan;
  logic [PACKET_SLOTS-1:0]             n_known;
  logic [PACKET_SLOTS-1:0][14:0]       n_length;
  logic [PP:0]                         count_begun;
  logic [PP-1:0]                       read_next;

  always_comb begin
    n_drop = pk_drop;
    n_rid = pk_rid;
    n_chan = pk_chan;
    n_known = pk_known;
    n_length = pk_length;
    if (eg_begin) begin
      n_drop[pk_write] = eg_drop;
      n_rid[pk_write] = eg_rid;
      n_chan[pk_write] = eg_chan;
      n_known[pk_write] = eg_drop;
      n_length[pk_write] = {4'b0, eg_drop_words};
    end
    if (eg_end) begin
      n_known[pk_open] = 1'b1;
      n_length[pk_open] = eg_length;
    end
    count_begun = pk_count + (PP + 1)'(eg_begin);
    read_next = slot_step(pk_read);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_drop <= '0;
      pk_rid <= '0;
      pk_chan <= '0;
      pk_known <= '0;
      pk_length <= '0;
      pk_write <= '0;
      pk_read <= '0;
      pk_open <= '0;
      pk_count <= '0;
      eg_packet_free <= 1'b0;
      drop_free_late <= 1'b0;
    end else begin
      pk_drop <= n_drop;
      pk_rid <= n_rid;
      pk_chan <= n_chan;
      pk_known <= n_known;
      pk_length <= n_length;
      if (eg_flush) begin
        pk_open <= pk_write;
        pk_read <= pk_write;
        pk_count <= '0;
      end else begin
        if (eg_begin) begin
          pk_write <= slot_step(pk_write);
        end
        if (eg_end || (eg_begin && eg_drop)) begin
          pk_open <= slot_step(pk_open);
        end
        pk_read <= pk_pop ? read_next : pk_read;
        pk_count <= pk_pop ? count_begun - 1'b1 : count_begun;
      end
      // a data packet's slot goes back when its last beat is taken; a dropped one at once,
      // a cycle late if both meet
      eg_packet_free <= (tx_tvalid && tx_tready && out_data_last) || drop_free || drop_free_late;
      drop_free_late <= (tx_tvalid && tx_tready && out_data_last) && (drop_free || drop_free_late);
    end
  end

  // head packet, registered from the next slot contents; the late pop only picks between the two
  // candidate slots, kept as nets so that synthesis leaves the pick last
  localparam int HEAD_W = 1 + 1 + 1 + 15 + RID_W + CHAN_W;

  logic                         head_valid;
  logic                         head_drop;
  logic                         head_known;
  logic [14:0]                  head_length;
  logic [RID_W-1:0]             head_rid;
  logic [CHAN_W-1:0]            head_chan;
  logic [14:0]                  head_floor;
  (* keep *) logic [HEAD_W-1:0] head_popped;
  (* keep *) logic [HEAD_W-1:0] head_kept;

  assign head_popped = {count_begun > (PP + 1)'(1), n_drop[read_next], n_known[read_next], n_length[read_next],
                        n_rid[read_next], n_chan[read_next]};
  assign head_kept = {count_begun != '0, n_drop[pk_read], n_known[pk_read], n_length[pk_read],
                      n_rid[pk_read], n_chan[pk_read]};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_drop <= 1'b0;
      head_known <= 1'b0;
      head_length <= '0;
      head_rid <= '0;
      head_chan <= '0;
    end else if (eg_flush) begin
      head_valid <= 1'b0;
    end else begin
      {head_valid, head_drop, head_known, head_length, head_rid, head_chan} <= pk_pop ? head_popped : head_kept;
    end
  end

  always_comb begin
    if (head_known) begin
      head_floor = head_length;
    end else if (eg_full_valid && pk_open == pk_read) begin
      head_floor = {eg_full, 4'b0000};
    end else begin
      head_floor = '0;
    end
  end

  // data beat of the head packet
  logic [11:0] beat;
  logic [23:0] carry;
  logic [14:0] payload_end;
  logic        data_decided;
  logic        data_last;
  logic        data_needs_word;
  logic        data_ready;
  logic [63:0] data_beat;
  logic [7:0]  data_keep;
  logic [3:0]  keep_bytes;
  logic        odd_beat;
  logic [23:0] header;

  always_comb begin
    odd_beat = beat[0];
    payload_end = {beat, 3'b000} + 15'd8 - 15'(HEAD_BYTES);
    data_last = head_known && head_length <= payload_end;
    data_decided = head_known || head_floor > payload_end;
    if (HEADER && !odd_beat && beat != '0) begin
      data_needs_word = !head_known || head_length > {beat, 3'b000};
    end else begin
      data_needs_word = 1'b1;
    end
    data_ready = head_valid && !head_drop && data_decided && (!data_needs_word || word_count != '0);
    header = {head_rid[7:0], head_rid[15:8], 4'b1000, head_rid[19:16]};
    if (HEADER) begin
      if (odd_beat) begin
        data_beat = head_word[103:40];
      end else if (beat == '0) begin
        data_beat = {head_word[39:0], header};
      end else begin
        data_beat = {head_word[39:0], carry};
      end
    end else begin
      data_beat = odd_beat ? head_word[127:64] : head_word[63:0];
    end
    keep_bytes = head_length[3:0] + 4'(HEAD_BYTES) - {beat[0], 3'b000};
    data_keep = data_last ? keep_mask(keep_bytes) : 8'hFF;
  end

  // own feedback pdu
  logic        fb_pending;
  logic        fb_active;
  logic [31:0] fb_mask_seen;
  logic [5:0]  fb_count_seen;
  logic [31:0] fb_rest;
  logic [4:0]  fb_first;
  logic [4:0]  fb_second;
  logic [7:0]  fb_length;
  logic [4:0]  fb_beat;
  logic [2:0]  fb_offset;
  logic [8:0]  fb_value;
  logic [4:0]  fb_tuser;
  logic [5:0]  fb_count;
  logic [63:0] fb_data;
  logic [7:0]  fb_keep;
  logic        fb_last;
  logic [1:0]  fb_used;
  logic [7:0]  fb_left;
  logic        fb_begin;
  logic [9:0]  start_pick;
  logic [9:0]  rest_pick;
  logic [31:0] start_used;
  logic [31:0] rest_one;
  logic [31:0] rest_two;

  // two lowest set bits, merged as a tree of pairs; each node holds {count (0, 1, 2 or more), first, second}
  function automatic logic [9:0] lowest_two(input logic [31:0] bits);
    logic [31:0][1:0] count;
    logic [31:0][4:0] first;
    logic [31:0][4:0] second;
    for (int i = 0; i < 32; i++) begin
      count[i] = {1'b0, bits[i]};
      first[i] = 5'(i);
      second[i] = 5'(i);
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (32 >> (level + 1)); i++) begin
        logic [1:0] count_low;
        logic [1:0] count_high;
        logic [4:0] first_low;
        logic [4:0] first_high;
        logic [4:0] second_low;
        logic [4:0] second_high;
        count_low = count[2 * i];
        count_high = count[2 * i + 1];
        first_low = first[2 * i];
        first_high = first[2 * i + 1];
        second_low = second[2 * i];
        second_high = second[2 * i + 1];
        if (count_low == 2'd0) begin
          first[i] = first_high;
          second[i] = second_high;
        end else if (count_low == 2'd1) begin
          first[i] = first_low;
          second[i] = first_high;
        end else begin
          first[i] = first_low;
          second[i] = second_low;
        end
        count[i] = (count_low[1] || count_high[1] || (count_low[0] && count_high[0])) ? 2'd2 : count_low | count_high;
      end
    end
    lowest_two = {second[0], first[0]};
  endfunction

  function automatic logic [5:0] count32(input logic [31:0] bits);
    logic [15:0][1:0] pair;
    logic [7:0][2:0]  quad;
    logic [3:0][3:0]  octet;
    logic [1:0][4:0]  half;
    for (int i = 0; i < 16; i++) begin
      pair[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      quad[i] = 3'(pair[2 * i]) + 3'(pair[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      octet[i] = 4'(quad[2 * i]) + 4'(quad[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = 5'(octet[2 * i]) + 5'(octet[2 * i + 1]);
    end
    count32 = 6'(half[0]) + 6'(half[1]);
  endfunction

  always_comb begin
    fb_count = count32(fb_mask);
    start_pick = lowest_two(fb_mask_seen);
    rest_pick = lowest_two(fb_rest);
    start_used = (32'd1 << start_pick[4:0]) | (32'd1 << start_pick[9:5]);
    rest_one = 32'd1 << rest_pick[4:0];
    rest_two = rest_one | (32'd1 << rest_pick[9:5]);
    fb_left = fb_length - {fb_beat, 3'b000};
    fb_last = fb_left <= 8'd8;
    fb_keep = fb_last ? keep_mask(fb_left[3:0]) : 8'hFF;
    fb_used = '0;
    for (int b = 0; b < 8; b++) begin
      logic [2:0] place;
      place = 3'((32'(fb_offset) + b) % 5);
      if (fb_beat == '0 && b == 0) begin
        fb_data[8*b +: 8] = 8'h00;
      end else begin
        case (place)
          3'd1: fb_data[8*b +: 8] = {3'b000, (fb_used == 2'd0) ? fb_first : fb_second};
          3'd3: fb_data[8*b +: 8] = fb_value[8:1];
          3'd4: fb_data[8*b +: 8] = {fb_value[0], 7'b0};
          default: fb_data[8*b +: 8] = 8'h00;
        endcase
        if (place == 3'd1) begin
          fb_used = fb_used + 2'd1;
        end
      end
      if (fb_last && 4'(b) >= fb_left[3:0]) begin
        fb_data[8*b +: 8] = 8'h00;
      end
    end
    fb_begin = FEEDBACK && fb_pending && !fb_active && beat == '0;
  end

  // output register, loaded whenever the sink takes the beat or none is shown
  // tx_tready arrives late from the pin and drives the load of every register
  // behind it, so each step is formed with the beat taken and with it held,
  // and tx_tready only selects between the two
  logic                   load;
  (* keep *) logic        send_data;
  (* keep *) logic        send_fb;
  (* keep *) logic        fb_load;
  (* keep *) logic        beat_move;
  logic                   drop_pop;
  logic                   data_next;
  logic                   data_held;
  (* keep *) logic        word_taken;
  (* keep *) logic        word_held;
  (* keep *) logic        pop_taken;
  (* keep *) logic        pop_held;
  (* keep *) logic        move_taken;
  (* keep *) logic        move_held;
  logic [63:0]            data_clean;

  always_comb begin
    load = tx_tready || !tx_tvalid;
    data_next = !fb_active && !fb_begin && data_ready && !(eg_hold && beat == '0);
    data_held = !tx_tvalid && data_next;
    drop_pop = head_valid && head_drop && word_count != '0 && 15'(beat) < head_length;
    drop_free = head_valid && head_drop && 15'(beat) >= head_length;
    word_taken = drop_pop || (data_next && data_needs_word && (odd_beat || data_last));
    word_held = drop_pop || (data_held && data_needs_word && (odd_beat || data_last));
    pop_taken = (data_next && data_last) || drop_free;
    pop_held = (data_held && data_last) || drop_free;
    move_taken = data_next || drop_pop;
    move_held = data_held || drop_pop;
    send_fb = tx_tready ? fb_active : !tx_tvalid && fb_active;
    // a waiting pdu starts only as the output register loads, so it still counts as waiting
    // while the previous beat is held
    fb_load = tx_tready ? fb_begin : !tx_tvalid && fb_begin;
    send_data = tx_tready ? data_next : data_held;
    word_pop = tx_tready ? word_taken : word_held;
    pk_pop = tx_tready ? pop_taken : pop_held;
    beat_move = tx_tready ? move_taken : move_held;
    for (int b = 0; b < 8; b++) begin
      data_clean[8*b +: 8] = data_keep[b] ? data_beat[8*b +: 8] : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tvalid <= 1'b0;
      out_data_last <= 1'b0;
      tx_tdata <= '0;
      tx_tkeep <= '0;
      tx_tlast <= 1'b0;
      tx_tuser <= '0;
    end else if (load) begin
      tx_tvalid <= fb_active || data_next;
      out_data_last <= !fb_active && data_next && data_last;
      if (fb_active) begin
        tx_tdata <= fb_data;
        tx_tkeep <= fb_keep;
        tx_tlast <= fb_last;
        tx_tuser <= fb_tuser;
      end else begin
        tx_tdata <= data_clean;
        tx_tkeep <= data_keep;
        tx_tlast <= data_last;
        tx_tuser <= head_chan;
      end
    end
  end

  // A packet has started once its first beat is in the output register. While
  // held, the egress is quiet once nothing more can leave the buffer or the
  // list, and the last beat of the started packet has been taken, since its
  // slot goes back only then.
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_started <= 1'b0;
      eg_quiet <= 1'b0;
    end else begin
      eg_started <= send_data && beat == '0;
      eg_quiet <= eg_hold && !drop_free_late && !(tx_tvalid && out_data_last)
                  && (!head_valid || (!head_drop && beat == '0));
    end
  end

  // formatter state
  (* keep *) logic [11:0] beat_step;

  assign beat_step = beat + 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      carry <= '0;
    end else begin
      if (pk_pop) begin
        beat <= '0;
      end else if (beat_move) begin
        beat <= beat_step;
      end
      if (send_data && odd_beat) begin
        carry <= head_word[127:104];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_pending <= 1'b0;
      fb_active <= 1'b0;
      fb_mask_seen <= '0;
      fb_count_seen <= '0;
      fb_rest <= '0;
      fb_first <= '0;
      fb_second <= '0;
      fb_length <= '0;
      fb_beat <= '0;
      fb_offset <= '0;
      fb_value <= '0;
      fb_tuser <= '0;
    end else if (FEEDBACK) begin
      fb_mask_seen <= fb_mask;
      fb_count_seen <= fb_count;
      if (fb_start) begin
        fb_pending <= 1'b1;
      end
      if (fb_load) begin
        fb_pending <= fb_start;
        fb_active <= fb_count_seen != '0;
        fb_first <= start_pick[4:0];
        fb_second <= start_pick[9:5];
        fb_rest <= fb_mask_seen & ~start_used;
        fb_length <= 8'd1 + 8'(fb_count_seen) * 8'd5;
        fb_beat <= '0;
        fb_offset <= 3'd4;
        fb_value <= fb_share;
        fb_tuser <= fb_channel;
      end else if (send_fb) begin
        fb_beat <= fb_beat + 5'd1;
        fb_offset <= 3'((32'(fb_offset) + 3) % 5);
        if (fb_used == 2'd1) begin
          fb_first <= fb_second;
          fb_second <= rest_pick[4:0];
          fb_rest <= fb_rest & ~rest_one;
        end else if (fb_used == 2'd2) begin
          fb_first <= rest_pick[4:0];
          fb_second <= rest_pick[9:5];
          fb_rest <= fb_rest & ~rest_two;
        end
        if (fb_last) begin
          fb_active <= 1'b0;
        end
      end
    end
  end

endmodule
