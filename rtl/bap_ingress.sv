module bap_ingress
  import bap_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic [63:0]                       rx_tdata,
  input  logic [7:0]                        rx_tkeep,
  input  logic                              rx_tlast,
  input  logic [CHAN_W-1:0]                 rx_tuser,
  input  logic                              rx_tvalid,
  output logic                              rx_tready,

  output logic                              lk_req,
  output logic [RID_W-1:0]                  lk_rid,
  output logic [CHAN_W-1:0]                 lk_chan,
  output logic [CELL_W-1:0]                 lk_c0,
  output logic [BANK_W-1:0]                 lk_b0,
  input  logic                              lk_gnt,

  input  logic                              adm_valid,
  input  logic                              adm_accept,
  input  logic [DESC_W-1:0]                 adm_desc,

  output logic                              ev_ctrl,
  output logic                              ev_malformed,
  output logic                              fb_valid,
  output logic [CHAN_W-1:0]                 fb_chan,
  output logic [CREDIT_W-1:0]               fb_cells,
  output logic                              rlf_down,
  output logic                              rlf_up,

  output logic                              wr_req,
  output logic [BANK_W-1:0]                 wr_bank,
  output logic [CELL_W-1:0]                 wr_row,
  output logic [WORD_W-1:0]                 wr_data,
  output logic [3:0]                        wr_level,
  input  logic                              wr_gnt,

  output logic                              lw_req,
  output logic [CELL_W-1:0]                 lw_cell,
  output logic [31:0]                       lw_entry,
  input  logic                              lw_gnt,

  output logic                              al_req,
  output logic                              al_started,
  output logic                              al_replace,
  input  logic                              al_gnt,
  input  logic [CELL_W-1:0]                 al_cell,
  input  logic                              al_abort,

  output logic                              pk_begin,
  output logic [CELL_W-1:0]                 pk_c0,
  output logic                              pk_end,

  output logic                              ip_active,
  output logic [DESC_W-1:0]                 ip_desc,
  output logic [WCNT_W-1:0]                 ip_words,
  output logic                              ip_started,

  input  logic [NUM_LINKS-1:0]              st_valid,
  input  logic [NUM_LINKS-1:0][LINK_W-1:0]  st_link,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]  st_desc
);

  localparam bit CHILD = (LINK >= 2) && (LINK <= 4);
  localparam bit PARENT = (LINK <= 1);
  localparam int SLOTS = GATHER_DEPTH - 1;
  localparam int SLOT_W = (SLOTS > 8) ? 4 : ((SLOTS > 4) ? 3 : 2);

  localparam logic [1:0] P_IDLE = 2'd0;
  localparam logic [1:0] P_DATA = 2'd1;
  localparam logic [1:0] P_CTRL = 2'd2;
  localparam logic [1:0] P_DISCARD = 2'd3;

  localparam logic [1:0] W_IDLE = 2'd0;
  localparam logic [1:0] W_ACTIVE = 2'd1;
  localparam logic [1:0] W_DISCARD = 2'd2;

  typedef struct packed {
    logic [CHAN_W-1:0] user;
    logic              last;
    logic [7:0]        keep;
    logic [63:0]       data;
  } beat_t;

  typedef struct packed {
    logic              empty;
    logic              last;
    logic              new_cell;
    logic [BANK_W-1:0] bank;
    logic [6:0]        tail_bytes;
  } word_tag_t;

  // boundary register and skid, on the free-running clock
  beat_t rx_beat;
  beat_t bnd_beat;
  beat_t skid_beat;
  beat_t head;
  logic  bnd_valid;
  logic  skid_valid;
  logic  ready_q;
  logic  head_valid;
  logic  accept;
  logic  take;
  logic  bnd_valid_next;
  logic  skid_valid_next;
  logic  skid_load;

  assign rx_beat = '{user: rx_tuser, last: rx_tlast, keep: rx_tkeep, data: rx_tdata};
  assign accept = rx_tvalid && ready_q;
  assign rx_tready = ready_q;
  assign head_valid = bnd_valid || skid_valid;
  assign head = skid_valid ? skid_beat : bnd_beat;

  always_comb begin
    bnd_valid_next = bnd_valid;
    skid_valid_next = skid_valid;
    skid_load = 1'b0;
    if (skid_valid) begin
      if (take) begin
        skid_valid_next = 1'b0;
      end
    end else if (accept) begin
      bnd_valid_next = 1'b1;
      if (bnd_valid && !take) begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (take) begin
      bnd_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_beat <= '0;
      skid_beat <= '0;
      bnd_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        bnd_beat <= rx_beat;
      end
      if (skid_load) begin
        skid_beat <= bnd_beat;
      end
      bnd_valid <= bnd_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // datapath clock
  logic gclk;
  logic gate_enable;

  bap_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // head beat decode
  logic [3:0]  head_bytes;
  logic [63:0] head_masked;
  logic        head_is_data;
  logic [3:0]  head_type;
  logic        head_malformed;

  always_comb begin
    head_bytes = 4'd8;
    if (head.last) begin
      head_bytes = 4'd0;
      for (int i = 0; i < 8; i++) begin
        if (head.keep[i]) begin
          head_bytes = 4'(i + 1);
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      head_masked[8*i +: 8] = head.data[8*i +: 8] & {8{head.keep[i]}};
    end
  end

  assign head_is_data = head.data[7];
  assign head_type = head.data[6:3];
  assign head_malformed = (head_bytes == 4'd0) || (head_is_data && head.last && head_bytes < 4'd4);

  // parser state
  logic [1:0]        pstate;
  logic [39:0]       prev;
  logic [10:0]       half_index;
  logic [63:0]       low_half;
  logic [BANK_W-1:0] bank_ptr;
  logic              tail_pending;
  word_tag_t         tail_tag;
  logic              hdr_valid;
  logic [RID_W-1:0]  hdr_rid;
  logic [CHAN_W-1:0] hdr_chan;
  logic [BANK_W-1:0] hdr_b0;
  logic [95:0]       ctrl_buf;
  logic [3:0]        ctrl_count;
  logic              ctrl_end;

  // gather storage behind the request register
  logic [SLOTS-1:0][WORD_W-1:0] slot_word;
  word_tag_t [SLOTS-1:0]        slot_tag;
  logic [SLOT_W-1:0]            slot_wptr;
  logic [SLOT_W-1:0]            slot_rptr;
  logic [3:0]                   slot_count;
  logic                         space;

  assign space = (slot_count < 4'(SLOTS));

  // writer state
  logic [1:0]        wstate;
  logic [CELL_W-1:0] cur_cell;
  logic [CELL_W-1:0] next_cell;
  logic              next_valid;
  logic              link_done;
  logic              admitted;
  logic              started;
  logic [WCNT_W-1:0] word_count;
  logic              last_loaded;
  logic              last_word_done;
  logic              last_entry_done;
  logic              wr_is_last;
  logic              lw_is_last;

  // pre-allocated first cells and packets awaiting admission
  logic [1:0]              store_count;
  logic [1:0][CELL_W-1:0]  store_cell;
  logic [1:0]              ans_count;
  logic [1:0][CELL_W-1:0]  ans_c0;
  logic [1:0]              ans_done;

  // lookup issue
  logic lk_free;
  logic issue_ok;
  logic issue_hdr;
  logic issue_direct;
  logic issue;
  logic hdr_free;
  logic sop_data;
  logic refuse;
  logic refuse_drop;

  assign lk_free = !lk_req || lk_gnt;
  assign issue_ok = (wstate == W_IDLE) && (store_count != 2'd0) && lk_free && (ans_count < 2'd2);
  assign issue_hdr = hdr_valid && issue_ok;
  assign hdr_free = !hdr_valid || issue_hdr;
  assign refuse = al_req && al_replace && al_abort;
  assign refuse_drop = refuse && hdr_valid && (wstate == W_IDLE) && (store_count == 2'd0) && lk_free && (ans_count < 2'd2);

  // data beat realignment
  logic [63:0]  half;
  logic [63:0]  spill_half;
  logic         ends_short;
  logic         spill;
  logic         cut;
  logic         final_half;
  logic         extra;
  logic [9:0]   word_index;
  logic         beat_pushes;
  logic         beat_push;
  logic [127:0] beat_word;
  word_tag_t    beat_tag;
  logic [2:0]   bank_step;
  logic         tail_set;
  word_tag_t    tail_tag_next;
  logic         low_load;
  logic         tail_push;
  logic         push;
  logic [127:0] push_word;
  word_tag_t    push_tag;

  assign half = {head.data[23:0], prev};
  assign spill_half = {24'b0, head.data[63:24]};
  assign ends_short = head.last && (head_bytes <= 4'd3);
  assign spill = head.last && (head_bytes > 4'd3);
  assign cut = (half_index == 11'd2047) && !ends_short;
  assign final_half = ends_short || cut;
  assign extra = spill && !cut;
  assign word_index = half_index[10:1];
  assign beat_pushes = half_index[0] || head.last || (half_index == 11'd2047);

  // feedback entries, five bytes each, channel then size, most significant byte first
  logic [95:0] ctrl_shifted;
  logic [3:0]  ctrl_count_next;
  logic [3:0]  ctrl_after;
  logic [95:0] ctrl_kept;

  always_comb begin
    ctrl_after = ctrl_count - ((ctrl_count >= 4'd5) ? 4'd5 : 4'd0);
    ctrl_kept = (ctrl_count >= 4'd5) ? (ctrl_buf >> 40) : ctrl_buf;
    ctrl_shifted = ctrl_kept;
    ctrl_count_next = ctrl_after;
    if (take && pstate == P_CTRL) begin
      ctrl_count_next = ctrl_after + head_bytes;
      case (ctrl_after)
        4'd0: ctrl_shifted = ctrl_kept | {32'b0, head_masked};
        4'd1: ctrl_shifted = ctrl_kept | {24'b0, head_masked, 8'b0};
        4'd2: ctrl_shifted = ctrl_kept | {16'b0, head_masked, 16'b0};
        4'd3: ctrl_shifted = ctrl_kept | {8'b0, head_masked, 24'b0};
        default: ctrl_shifted = ctrl_kept | {head_masked, 32'b0};
      endcase
    end
  end

  // beat acceptance
  always_comb begin
    take = 1'b0;
    case (pstate)
      P_IDLE: begin
        if (head_malformed || !head_is_data) begin
          take = 1'b1;
        end else if (head.last) begin
          take = hdr_free && space && !tail_pending;
        end else begin
          take = hdr_free;
        end
      end
      P_DATA: take = !tail_pending && (!beat_pushes || space);
      P_CTRL: take = !ctrl_end && (ctrl_after <= 4'd4);
      default: take = 1'b1;
    endcase
    take = take && head_valid;
  end

  assign sop_data = take && (pstate == P_IDLE) && head_is_data && !head_malformed;
  assign issue_direct = !hdr_valid && sop_data && issue_ok;
  assign issue = issue_hdr || issue_direct;

  // words produced by the beat
  always_comb begin
    beat_push = 1'b0;
    beat_word = '0;
    beat_tag = '0;
    bank_step = 3'd0;
    tail_set = 1'b0;
    tail_tag_next = '0;
    low_load = 1'b0;
    if (take && pstate == P_IDLE && sop_data && head.last) begin
      beat_push = 1'b1;
      beat_word = {64'b0, spill_half};
      beat_tag.last = 1'b1;
      beat_tag.bank = bank_ptr;
      beat_tag.tail_bytes = {4'b0, 3'(head_bytes - 4'd4)};
      bank_step = 3'd1;
    end else if (take && pstate == P_DATA) begin
      beat_tag.new_cell = (word_index[2:0] == 3'd0) && (word_index != 10'd0);
      beat_tag.bank = bank_ptr;
      if (half_index[0]) begin
        beat_push = 1'b1;
        beat_word = {half, low_half};
        beat_tag.last = final_half;
        beat_tag.tail_bytes = cut ? 7'h7f : {half_index[3:0], 3'(head_bytes + 4'd4)};
        bank_step = 3'd1;
        if (extra) begin
          tail_set = 1'b1;
          low_load = 1'b1;
          tail_tag_next.last = 1'b1;
          tail_tag_next.new_cell = (word_index[2:0] == 3'd7);
          tail_tag_next.bank = bank_ptr + 3'd1;
          tail_tag_next.tail_bytes = {half_index[3:0] + 4'd1, 3'(head_bytes - 4'd4)};
          bank_step = 3'd2;
        end
      end else if (final_half) begin
        beat_push = 1'b1;
        beat_word = {64'b0, half};
        beat_tag.last = 1'b1;
        beat_tag.tail_bytes = cut ? 7'h7f : {half_index[3:0], 3'(head_bytes + 4'd4)};
        bank_step = 3'd1;
      end else if (extra) begin
        beat_push = 1'b1;
        beat_word = {spill_half, half};
        beat_tag.last = 1'b1;
        beat_tag.tail_bytes = {half_index[3:0] + 4'd1, 3'(head_bytes - 4'd4)};
        bank_step = 3'd1;
      end else begin
        low_load = 1'b1;
      end
    end
  end

  assign tail_push = tail_pending && space;
  assign push = tail_push || beat_push;
  assign push_word = tail_push ? {64'b0, low_half} : beat_word;
  assign push_tag = tail_push ? tail_tag : beat_tag;

  // gather head seen by the writer
  logic         head_word_valid;
  logic [127:0] head_word;
  word_tag_t    head_tag;

  assign head_word_valid = (slot_count != 4'd0) || push;
  assign head_word = (slot_count != 4'd0) ? slot_word[slot_rptr] : push_word;
  assign head_tag = (slot_count != 4'd0) ? slot_tag[slot_rptr] : push_tag;

  // writer decisions
  logic wr_free;
  logic lw_free;
  logic link_ready;
  logic wr_done_now;
  logic lw_last_now;
  logic finish;
  logic ans_take;
  logic current_hit;
  logic accept_cur;
  logic drop_cur;
  logic return_c0;
  logic abort_cur;
  logic kill;
  logic kill_parser;
  logic void_needed;
  logic load;
  logic discard_pop;
  logic pop;
  logic store_in;
  logic store_out;
  logic start_hit;
  logic want_next;
  logic want_replace;
  logic release_spare;
  logic [3:0] slot_count_next;
  logic wr_req_next;

  assign wr_free = !wr_req || wr_gnt;
  assign lw_free = !lw_req || lw_gnt;
  assign link_ready = link_done || (lw_req && lw_gnt && !lw_is_last);
  assign wr_done_now = last_word_done || (wr_req && wr_gnt && wr_is_last);
  assign lw_last_now = last_entry_done || (lw_req && lw_gnt && lw_is_last);
  assign finish = (wstate == W_ACTIVE) && wr_done_now && lw_last_now;

  assign ans_take = adm_valid && (ans_count != 2'd0);
  assign current_hit = ans_take && !ans_done[0] && (wstate == W_ACTIVE) && !finish;
  assign accept_cur = current_hit && adm_accept;
  assign drop_cur = current_hit && !adm_accept;
  assign return_c0 = ans_take && !adm_accept;
  assign abort_cur = al_req && !al_replace && al_abort;
  assign kill = drop_cur || abort_cur;

  // a cut-short packet still ends with a marked word, so the writer knows where to stop discarding
  assign kill_parser = (pstate == P_DATA) && ((kill && !hdr_valid) || (refuse_drop && hdr_valid));
  assign void_needed = kill_parser && !(take && (head.last || cut));

  assign load = (wstate == W_ACTIVE) && !kill && head_word_valid && !head_tag.empty && !last_loaded && wr_free
                && (!head_tag.new_cell || (next_valid && link_ready))
                && (!head_tag.last || lw_free);
  assign discard_pop = (wstate == W_DISCARD) && head_word_valid;
  assign pop = load || discard_pop;
  assign store_in = push && !(pop && slot_count == 4'd0);
  assign store_out = pop && (slot_count != 4'd0);
  assign slot_count_next = slot_count + 4'(store_in) - 4'(store_out);
  assign wr_req_next = kill ? 1'b0 : (load || (wr_req && !wr_gnt));

  always_comb begin
    start_hit = 1'b0;
    for (int e = 0; e < NUM_LINKS; e++) begin
      if (st_valid[e] && st_link[e] == LINK_W'(LINK) && st_desc[e] == ip_desc) begin
        start_hit = ip_active;
      end
    end
  end

  assign want_next = (wstate == W_ACTIVE) && admitted && !next_valid && head_word_valid && head_tag.new_cell
                     && !head_tag.empty && !last_loaded && !kill;
  assign want_replace = (store_count == 2'd0) && (ans_count <= 2'd1);
  assign release_spare = (store_count == 2'd2) && !issue && !accept_cur && !(finish && admitted);

  // parser registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      pstate <= P_IDLE;
      prev <= '0;
      half_index <= '0;
      low_half <= '0;
      bank_ptr <= BANK_W'(LINK);
      tail_pending <= 1'b0;
      tail_tag <= '0;
      hdr_valid <= 1'b0;
      hdr_rid <= '0;
      hdr_chan <= '0;
      hdr_b0 <= '0;
      ctrl_buf <= '0;
      ctrl_count <= '0;
      ctrl_end <= 1'b0;
      ev_ctrl <= 1'b0;
      ev_malformed <= 1'b0;
      fb_valid <= 1'b0;
      fb_chan <= '0;
      fb_cells <= '0;
      rlf_down <= 1'b0;
      rlf_up <= 1'b0;
    end else begin
      ev_ctrl <= 1'b0;
      ev_malformed <= 1'b0;
      fb_valid <= 1'b0;
      rlf_down <= 1'b0;
      rlf_up <= 1'b0;

      bank_ptr <= bank_ptr + bank_step;
      if (low_load) begin
        low_half <= extra ? spill_half : half;
      end
      if (tail_push) begin
        tail_pending <= 1'b0;
      end
      if (tail_set) begin
        tail_pending <= 1'b1;
        tail_tag <= tail_tag_next;
      end

      // header slot
      if (sop_data && !issue_direct) begin
        hdr_valid <= 1'b1;
        hdr_rid <= {head.data[3:0], head.data[15:8], head.data[23:16]};
        hdr_chan <= head.user;
        hdr_b0 <= bank_ptr;
      end else if (issue_hdr || refuse_drop) begin
        hdr_valid <= 1'b0;
      end

      case (pstate)
        P_IDLE: begin
          if (take) begin
            if (head_malformed) begin
              ev_malformed <= 1'b1;
            end else if (head_is_data) begin
              prev <= head.data[63:24];
              half_index <= '0;
              if (!head.last) begin
                pstate <= P_DATA;
              end
            end else begin
              ev_ctrl <= 1'b1;
              if (CHILD && head_type == 4'b0000) begin
                ctrl_buf <= {40'b0, head_masked[63:8]};
                ctrl_count <= head_bytes - 4'd1;
                ctrl_end <= head.last;
                pstate <= P_CTRL;
              end else begin
                rlf_down <= PARENT && (head_type == 4'b0101);
                rlf_up <= PARENT && (head_type == 4'b0100);
                if (!head.last) begin
                  pstate <= P_DISCARD;
                end
              end
            end
          end
        end

        P_DATA: begin
          if (take) begin
            prev <= head.data[63:24];
            half_index <= half_index + 11'd1;
            if (cut) begin
              ev_malformed <= 1'b1;
            end
            if (head.last) begin
              pstate <= P_IDLE;
            end else if (cut) begin
              pstate <= P_DISCARD;
            end
          end
        end

        P_CTRL: begin
          if (ctrl_count >= 4'd5) begin
            fb_valid <= ({ctrl_buf[7:0], ctrl_buf[15:8]} < 16'd32);
            fb_chan <= ctrl_buf[12:8];
            fb_cells <= (ctrl_buf[23:19] != 5'd0) ? {CREDIT_W{1'b1}} : {ctrl_buf[18:16], ctrl_buf[31:24], ctrl_buf[39]};
          end
          ctrl_buf <= ctrl_shifted;
          ctrl_count <= ctrl_count_next;
          if (take) begin
            ctrl_end <= head.last;
          end else if (ctrl_end && ctrl_count_next < 4'd5) begin
            pstate <= P_IDLE;
          end
        end

        default: begin
          if (take && head.last) begin
            pstate <= P_IDLE;
          end
        end
      endcase

      if (void_needed) begin
        tail_pending <= 1'b1;
        tail_tag <= '{empty: 1'b1, last: 1'b1, new_cell: 1'b0, bank: '0, tail_bytes: '0};
        pstate <= P_DISCARD;
      end
    end
  end

  // gather storage
  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_word <= '0;
      slot_tag <= '0;
      slot_wptr <= '0;
      slot_rptr <= '0;
      slot_count <= '0;
    end else begin
      if (store_in) begin
        slot_word[slot_wptr] <= push_word;
        slot_tag[slot_wptr] <= push_tag;
        slot_wptr <= (slot_wptr == SLOT_W'(SLOTS - 1)) ? '0 : slot_wptr + 1'b1;
      end
      if (store_out) begin
        slot_rptr <= (slot_rptr == SLOT_W'(SLOTS - 1)) ? '0 : slot_rptr + 1'b1;
      end
      slot_count <= slot_count_next;
    end
  end

  // writer
  always_ff @(posedge gclk) begin
    if (rst) begin
      wstate <= W_IDLE;
      cur_cell <= '0;
      next_cell <= '0;
      next_valid <= 1'b0;
      link_done <= 1'b0;
      admitted <= 1'b0;
      started <= 1'b0;
      word_count <= '0;
      last_loaded <= 1'b0;
      last_word_done <= 1'b0;
      last_entry_done <= 1'b0;
      ip_active <= 1'b0;
      ip_desc <= '0;
      wr_req <= 1'b0;
      wr_bank <= '0;
      wr_row <= '0;
      wr_data <= '0;
      wr_is_last <= 1'b0;
      wr_level <= '0;
      lw_req <= 1'b0;
      lw_cell <= '0;
      lw_entry <= '0;
      lw_is_last <= 1'b0;
      lk_req <= 1'b0;
      lk_rid <= '0;
      lk_chan <= '0;
      lk_c0 <= '0;
      lk_b0 <= '0;
      al_req <= 1'b0;
      al_replace <= 1'b0;
      pk_begin <= 1'b0;
      pk_end <= 1'b0;
      pk_c0 <= '0;
    end else begin
      pk_begin <= 1'b0;
      pk_end <= 1'b0;

      // lookup request
      if (issue) begin
        lk_req <= 1'b1;
        lk_c0 <= store_cell[0];
        if (issue_hdr) begin
          lk_rid <= hdr_rid;
          lk_chan <= hdr_chan;
          lk_b0 <= hdr_b0;
        end else begin
          lk_rid <= {head.data[3:0], head.data[15:8], head.data[23:16]};
          lk_chan <= head.user;
          lk_b0 <= bank_ptr;
        end
      end else if (lk_gnt) begin
        lk_req <= 1'b0;
      end

      // bank word request
      wr_req <= wr_req_next;
      wr_level <= slot_count_next + 4'(wr_req_next);
      if (load) begin
        wr_data <= head_word;
        wr_bank <= head_tag.bank;
        wr_row <= head_tag.new_cell ? next_cell : cur_cell;
        wr_is_last <= head_tag.last;
      end
      if (wr_req && wr_gnt) begin
        if (word_count != {WCNT_W{1'b1}}) begin
          word_count <= word_count + 1'b1;
        end
        if (wr_is_last) begin
          last_word_done <= 1'b1;
        end
      end

      // cell chain
      if (lw_req && lw_gnt) begin
        lw_req <= 1'b0;
        if (lw_is_last) begin
          last_entry_done <= 1'b1;
        end else begin
          link_done <= 1'b1;
        end
      end
      if (al_req && al_gnt && !al_replace) begin
        next_cell <= al_cell;
        next_valid <= 1'b1;
        lw_req <= 1'b1;
        lw_cell <= cur_cell;
        lw_entry <= {24'b0, al_cell};
        lw_is_last <= 1'b0;
      end
      if (load) begin
        if (head_tag.new_cell) begin
          cur_cell <= next_cell;
          next_valid <= 1'b0;
          link_done <= 1'b0;
        end
        if (head_tag.last) begin
          last_loaded <= 1'b1;
          lw_req <= 1'b1;
          lw_cell <= head_tag.new_cell ? next_cell : cur_cell;
          lw_entry <= {16'b0, head_tag.tail_bytes, 1'b1, 8'b0};
          lw_is_last <= 1'b1;
        end
      end

      // allocation request
      if (al_req) begin
        if (al_gnt || al_abort) begin
          al_req <= 1'b0;
        end
      end else if (want_next) begin
        al_req <= 1'b1;
        al_replace <= 1'b0;
      end else if (want_replace) begin
        al_req <= 1'b1;
        al_replace <= 1'b1;
      end

      // admission answer
      if (accept_cur) begin
        admitted <= 1'b1;
        ip_active <= 1'b1;
        ip_desc <= adm_desc;
        pk_begin <= 1'b1;
        pk_c0 <= ans_c0[0];
      end

      // start from an egress, which loses against an abort in the same cycle
      if (start_hit && !abort_cur) begin
        started <= 1'b1;
      end

      // packet states
      case (wstate)
        W_IDLE: begin
          if (issue) begin
            wstate <= W_ACTIVE;
            cur_cell <= store_cell[0];
            next_valid <= 1'b0;
            link_done <= 1'b0;
            admitted <= 1'b0;
            started <= 1'b0;
            word_count <= '0;
            last_loaded <= 1'b0;
            last_word_done <= 1'b0;
            last_entry_done <= 1'b0;
          end else if (refuse_drop) begin
            wstate <= W_DISCARD;
          end
        end

        W_ACTIVE: begin
          if (finish) begin
            wstate <= W_IDLE;
            ip_active <= 1'b0;
            started <= 1'b0;
            pk_end <= admitted;
          end else if (kill) begin
            wstate <= last_loaded ? W_IDLE : W_DISCARD;
            ip_active <= 1'b0;
            admitted <= 1'b0;
            started <= 1'b0;
            next_valid <= 1'b0;
            lw_req <= 1'b0;
          end
        end

        default: begin
          if (discard_pop && head_tag.last) begin
            wstate <= W_IDLE;
          end
        end
      endcase

      if (release_spare) begin
        pk_begin <= 1'b1;
        pk_end <= 1'b1;
        pk_c0 <= store_cell[1];
      end
    end
  end

  // first cells and admission bookkeeping
  logic [1:0]             store_count_next;
  logic [1:0][CELL_W-1:0] store_cell_next;
  logic [1:0]             ans_count_next;
  logic [1:0][CELL_W-1:0] ans_c0_next;
  logic [1:0]             ans_done_next;

  always_comb begin
    store_count_next = store_count;
    store_cell_next = store_cell;
    if (issue) begin
      store_cell_next[0] = store_cell[1];
      store_count_next = store_count_next - 2'd1;
    end
    if (release_spare) begin
      store_count_next = 2'd1;
    end
    if (al_req && al_gnt && al_replace) begin
      store_cell_next[store_count_next[0]] = al_cell;
      store_count_next = store_count_next + 2'd1;
    end
    if (return_c0) begin
      store_cell_next[store_count_next[0]] = ans_c0[0];
      store_count_next = store_count_next + 2'd1;
    end

    ans_count_next = ans_count;
    ans_c0_next = ans_c0;
    ans_done_next = ans_done;
    if (finish && ans_count != 2'd0) begin
      ans_done_next[ans_count[1]] = 1'b1;
    end
    if (ans_take) begin
      ans_c0_next[0] = ans_c0_next[1];
      ans_done_next[0] = ans_done_next[1];
      ans_count_next = ans_count_next - 2'd1;
    end
    if (issue) begin
      ans_c0_next[ans_count_next[0]] = store_cell[0];
      ans_done_next[ans_count_next[0]] = 1'b0;
      ans_count_next = ans_count_next + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      store_count <= '0;
      store_cell <= '0;
      ans_count <= '0;
      ans_c0 <= '0;
      ans_done <= '0;
    end else begin
      store_count <= store_count_next;
      store_cell <= store_cell_next;
      ans_count <= ans_count_next;
      ans_c0 <= ans_c0_next;
      ans_done <= ans_done_next;
    end
  end

  assign al_started = started && !al_replace;
  assign ip_words = word_count;
  assign ip_started = started;

  // the gate stays open in reset and whenever anything is pending
  assign gate_enable = rst || head_valid || (pstate != P_IDLE) || tail_pending || hdr_valid || lk_req
                       || (wstate != W_IDLE) || (slot_count != 4'd0) || wr_req || lw_req || al_req
                       || (ans_count != 2'd0) || (store_count != 2'd1)
                       || ev_ctrl || ev_malformed || fb_valid || rlf_down || rlf_up || pk_begin || pk_end;

endmodule
