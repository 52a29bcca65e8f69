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
  output logic [7:0]                        lk_set,
  output logic [CHAN_W-1:0]                 lk_chan,
  output logic [CELL_W-1:0]                 lk_c0,
  output logic [BANK_W-1:0]                 lk_b0,
  output logic                              lk_c0_valid,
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

  output logic [NUM_BANKS-1:0]              wr_bank_req,
  output logic [NUM_BANKS-1:0]              wr_bank_urgent,
  output logic [CELL_W-1:0]                 wr_row,
  output logic [WORD_W-1:0]                 wr_data,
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
  output logic                              st_req,
  input  logic                              st_gnt,

  input  logic [NUM_LINKS-1:0]              st_valid,
  input  logic [NUM_LINKS-1:0][LINK_W-1:0]  st_link,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]  st_desc
);

  // set of the route table, formed here so that the lookup's grant leads straight to the table address
  function automatic logic [7:0] route_set(input logic [RID_W-1:0] rid);
    route_set = rid[7:0] ^ rid[15:8] ^ {4'b0, rid[19:16]};
  endfunction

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
    logic [3:0]        bytes;
    logic [63:0]       data;
  } beat_t;

  typedef struct packed {
    logic              empty;
    logic              last;
    logic              new_cell;
    logic [BANK_W-1:0] bank;
    logic [6:0]        tail_bytes;
  } word_tag_t;

  // local reset copies, each loads a few hundred gates at most
  // keep stops synthesis from merging the equal copies
  // The gather slots share one copy, because all slots load the same word and a
  // shared reset lets them share its reset gates too.
  localparam int RESETS = 4;

  logic [RESETS-1:0] rst_q;

  for (genvar i = 0; i < RESETS; i++) begin : g_reset
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= rst;
    end

    assign rst_q[i] = copy;
  end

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
  logic  bnd_load;

  // count and mask the bytes ahead of the boundary register, so the parser never decodes tkeep
  logic [63:0] rx_masked;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rx_masked[8*i +: 8] = rx_tdata[8*i +: 8] & {8{rx_tkeep[i]}};
    end
  end

  always_comb begin
    rx_beat.user = rx_tuser;
    rx_beat.last = rx_tlast;
    rx_beat.bytes = 4'd8;
    if (rx_tlast) begin
      rx_beat.bytes = 4'd0;
      for (int i = 0; i < 8; i++) begin
        if (rx_tkeep[i]) begin
          rx_beat.bytes = 4'(i + 1);
        end
      end
    end
    rx_beat.data = rx_masked;
  end

  assign accept = rx_tvalid && ready_q;
  assign rx_tready = ready_q;

  // the oldest beat always sits in the boundary register, so the parser reads it without a mux
  assign head_valid = bnd_valid;
  assign head = bnd_beat;

  // the skid copies every beat accepted behind a valid head, and only its valid flag waits on the take
  assign skid_load = accept && bnd_valid;

  always_comb begin
    bnd_load = 1'b0;
    bnd_valid_next = bnd_valid;
    skid_valid_next = skid_valid;
    if (take || !bnd_valid) begin
      bnd_load = skid_valid || accept;
      bnd_valid_next = skid_valid || accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q[0]) begin
      bnd_beat <= '0;
      skid_beat <= '0;
      bnd_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (bnd_load) begin
        bnd_beat <= skid_valid ? skid_beat : rx_beat;
      end
      if (skid_load) begin
        skid_beat <= rx_beat;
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

  assign head_bytes = head.bytes;
  assign head_masked = head.data;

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
  logic [1:0]              hdr_count;
  logic [1:0][RID_W-1:0]   hdr_rid;
  logic [1:0][CHAN_W-1:0]  hdr_chan;
  logic [1:0][BANK_W-1:0]  hdr_b0;
  logic                    hdr_valid;
  logic                    hdr_latest;

  // headers of packets parsed but not yet started, oldest first
  assign hdr_valid = (hdr_count != 2'd0);
  assign hdr_latest = (hdr_count == 2'd1);

  logic hdr_push_slot;
  logic [95:0]       ctrl_buf;
  logic [3:0]        ctrl_count;
  logic              ctrl_end;
  logic              discard_sized;

  // gather storage behind the request register
  logic [SLOTS-1:0][WORD_W-1:0] slot_word;
  word_tag_t [SLOTS-1:0]        slot_tag;
  logic [SLOT_W-1:0]            slot_wptr;
  logic [SLOT_W-1:0]            slot_rptr;
  logic [SLOTS-1:0]             slot_wsel;
  logic [SLOTS-1:0]             slot_rsel;
  logic [3:0]                   slot_count;
  logic                         slot_full;
  logic                         space;

  assign space = !slot_full;

  logic [SLOT_W-1:0] slot_rptr_next;

  // writer state, for the packet whose words are being loaded
  logic              wr_req;
  logic [1:0]        wstate;
  logic [CELL_W-1:0] cur_cell;
  logic [CELL_W-1:0] next_cell;
  logic              next_valid;
  logic              link_done;
  logic [6:0]        cell_index;
  logic              final_known;
  logic [10:0]       packet_end_half;
  logic [WCNT_W-1:0] word_count;
  logic              lw_is_last;

  // packet whose last word is loaded, until its last word and last entry are granted
  logic              closing;
  logic              closing_word_done;
  logic              closing_entry_done;
  logic [WCNT_W-1:0] closing_words;

  // lookup request up, and the one packet with a lookup issued and not yet finished
  logic              lk_up;
  logic              lk_up_next;
  logic              admitted;
  logic              started;
  logic              lk_pending;

  // pre-allocated first cells and packets awaiting admission
  logic [1:0]              store_count;
  logic [1:0][CELL_W-1:0]  store_cell;
  logic [1:0]              ans_count;
  logic [1:0][CELL_W-1:0]  ans_c0;
  logic [1:0]              ans_done;
  logic [1:0]              ans_has_c0;

  // packet start and lookup issue
  logic context_free;
  logic start_ok;
  logic start_hdr;
  logic start;
  logic issue_at_start;
  logic issue_later;
  logic issue;
  logic hdr_free;
  logic sop_data;
  logic refused;
  logic refuse_drop;

  assign context_free = !lk_pending && !lk_up;
  assign start_ok = (wstate == W_IDLE) && (store_count != 2'd0) && context_free;
  assign start_hdr = hdr_valid && start_ok;
  assign hdr_free = (hdr_count != 2'd2);
  // a refused replacement drops the waiting packet one cycle later, through a lookup without a first cell
  assign refuse_drop = refused && hdr_valid && (wstate == W_IDLE) && (store_count == 2'd0) && context_free
                       && !closing && (ans_count != 2'd2);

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
  logic        ctrl_take;
  logic        ctrl_start;

  // feedback start and take
  assign ctrl_start = CHILD && (pstate == P_IDLE) && head_valid && !head_is_data && (head_bytes != 4'd0)
                      && (head_type == 4'b0000);
  // at most four bytes left after this cycle's entry
  assign ctrl_take = (pstate == P_CTRL) && head_valid && !ctrl_end && (ctrl_count <= 4'd9);

  always_comb begin
    ctrl_after = ctrl_count - ((ctrl_count >= 4'd5) ? 4'd5 : 4'd0);
    ctrl_kept = (ctrl_count >= 4'd5) ? (ctrl_buf >> 40) : ctrl_buf;
    ctrl_shifted = ctrl_kept;
    ctrl_count_next = ctrl_after;
    if (ctrl_take) begin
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

  // beat acceptance, one term per state so a state's decisions never wait on another state's decode
  logic take_idle;
  logic take_data;
  logic take_discard;

  always_comb begin
    take_idle = 1'b0;
    if (head_malformed || !head_is_data) begin
      take_idle = 1'b1;
    end else if (head.last) begin
      take_idle = hdr_free && space && !tail_pending;
    end else begin
      take_idle = hdr_free;
    end
    take_idle = take_idle && head_valid && (pstate == P_IDLE);
  end

  assign take_data = (pstate == P_DATA) && head_valid && !tail_pending && (!beat_pushes || space);
  assign take_discard = (pstate == P_DISCARD) && head_valid;
  assign take = take_idle || take_data || ctrl_take || take_discard;

  assign sop_data = take_idle && head_is_data && !head_malformed;
  assign hdr_push_slot = (hdr_count == 2'd2) || ((hdr_count == 2'd1) && !(start_hdr || refuse_drop));
  // a packet starts from its header slot, never straight from the beat, to keep the beat decode off the start
  assign start = start_hdr;

  // a lookup waits until every older packet is finished, so at most one admitted packet is in progress
  assign issue_at_start = start && !closing && (ans_count < 2'd2);
  assign issue_later = lk_pending && (wstate == W_ACTIVE) && !closing && (ans_count < 2'd2);
  assign issue = issue_at_start || issue_later;
  assign lk_up_next = issue || refuse_drop || (lk_up && !lk_gnt);

  // word and tag of the beat, formed whether or not the beat is taken
  logic beat_data;

  assign beat_data = (pstate == P_DATA);

  always_comb begin
    beat_tag = '0;
    beat_tag.bank = bank_ptr;
    beat_tag.last = 1'b1;
    beat_tag.tail_bytes = {4'b0, 3'(head_bytes - 4'd4)};
    if (beat_data) begin
      beat_tag.new_cell = (word_index[2:0] == 3'd0) && (word_index != 10'd0);
      if (half_index[0] || final_half) begin
        beat_tag.last = final_half;
        beat_tag.tail_bytes = cut ? 7'h7f : {half_index[3:0], 3'(head_bytes + 4'd4)};
      end else begin
        beat_tag.tail_bytes = {half_index[3:0] + 4'd1, 3'(head_bytes - 4'd4)};
      end
    end
    tail_tag_next = '0;
    tail_tag_next.last = 1'b1;
    tail_tag_next.new_cell = (word_index[2:0] == 3'd7);
    tail_tag_next.bank = bank_ptr + 3'd1;
    tail_tag_next.tail_bytes = {half_index[3:0] + 4'd1, 3'(head_bytes - 4'd4)};
  end

  assign beat_word[63:0] = (beat_data && half_index[0]) ? low_half : (beat_data ? half : spill_half);
  assign beat_word[127:64] = !beat_data ? 64'b0 : (half_index[0] ? half : (final_half ? 64'b0 : spill_half));

  // what a taken beat does
  always_comb begin
    beat_push = 1'b0;
    bank_step = 3'd0;
    tail_set = 1'b0;
    low_load = 1'b0;
    if (sop_data && head.last) begin
      beat_push = 1'b1;
      bank_step = 3'd1;
    end else if (take_data) begin
      if (half_index[0]) begin
        beat_push = 1'b1;
        bank_step = 3'd1;
        if (extra) begin
          tail_set = 1'b1;
          low_load = 1'b1;
          bank_step = 3'd2;
        end
      end else if (final_half || extra) begin
        beat_push = 1'b1;
        bank_step = 3'd1;
      end else begin
        low_load = 1'b1;
      end
    end
  end

  // the slot at the write pointer loads every cycle while there is room, so only the pointer waits on the beat
  assign tail_push = tail_pending && space;
  assign push = tail_push || beat_push;
  assign push_word = tail_pending ? {64'b0, low_half} : beat_word;
  assign push_tag = tail_pending ? tail_tag : beat_tag;

  // gather head seen by the writer
  logic         head_word_valid;
  logic [127:0] head_word;
  word_tag_t    head_tag;

  assign head_word_valid = (slot_count != 4'd0);
  // the head is read from its slot, so a word pushed this cycle never reaches the load decision
  always_comb begin
    head_word = '0;
    head_tag = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_word = head_word | ({WORD_W{slot_rsel[i]}} & slot_word[i]);
      head_tag = head_tag | ({$bits(word_tag_t){slot_rsel[i]}} & slot_tag[i]);
    end
  end

  // writer decisions
  logic wr_free;
  logic lw_free;
  logic link_ready;
  logic closing_word;
  logic closing_finish;
  logic ans_take;
  logic l_hit;
  logic accept_l;
  logic drop_l;
  logic drop_cur;
  logic drop_closing;
  logic return_c0;
  logic abort_cur;
  logic kill_cur;
  logic kill_parser;
  logic void_needed;
  logic load;
  logic load_last;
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
  logic [NUM_BANKS-1:0] wr_bank_req_next;

  assign wr_free = !wr_req || wr_gnt;
  assign lw_free = !lw_req || lw_gnt;
  assign link_ready = link_done || (lw_req && lw_gnt && !lw_is_last);
  assign closing_word = closing && !closing_word_done;

  // the closing packet ends the cycle after its last grants, so no answer or start depends on a grant
  assign closing_finish = closing && closing_word_done && closing_entry_done;

  // answers come in lookup order, and an answer for a packet not yet finished is for the lookup packet
  assign ans_take = adm_valid && (ans_count != 2'd0);
  assign l_hit = ans_take && !ans_done[0] && !closing_finish;
  assign accept_l = l_hit && adm_accept;
  assign drop_l = l_hit && !adm_accept;
  assign drop_cur = drop_l && !closing;
  assign drop_closing = drop_l && closing;
  assign return_c0 = ans_take && !adm_accept && ans_has_c0[0];
  assign abort_cur = al_req && !al_replace && al_abort;
  assign kill_cur = drop_cur || abort_cur;

  // a cut-short packet still ends with a marked word, so the writer knows where to stop discarding
  assign kill_parser = (pstate == P_DATA) && ((kill_cur && !hdr_valid) || (refuse_drop && hdr_latest));
  assign void_needed = kill_parser && !(take_data && (head.last || cut));

  // the bank grant comes last, so it only completes a load that is otherwise ready
  logic load_ready;

  assign load_ready = (wstate == W_ACTIVE) && head_word_valid && !head_tag.empty
                      && (!head_tag.new_cell || (next_valid && link_ready))
                      && (!head_tag.last || (lw_free && !lk_pending));
  assign load = load_ready && wr_free;
  assign load_last = load && head_tag.last;
  assign discard_pop = (wstate == W_DISCARD) && head_word_valid;
  assign pop = load || discard_pop;
  assign store_in = push;
  assign store_out = pop;
  assign slot_rptr_next = (slot_rptr == SLOT_W'(SLOTS - 1)) ? '0 : slot_rptr + 1'b1;

  // counts for each outcome are formed ahead, and the push and pop only select
  logic [3:0] count_up;
  logic [3:0] count_down;

  assign count_up = slot_count + 4'd1;
  assign count_down = slot_count - 4'd1;
  assign slot_count_next = (store_in == store_out) ? slot_count : (store_in ? count_up : count_down);

  assign wr_req_next = (kill_cur || (drop_closing && closing_word && !wr_gnt)) ? 1'b0 : (load || (wr_req && !wr_gnt));
  assign wr_bank_req_next = {NUM_BANKS{wr_req_next}} & (load ? NUM_BANKS'(1) << head_tag.bank : wr_bank_req);

  // level of the gather buffer, request register included
  // a load moves a word from the storage to the request register and leaves the level alone
  // the level ignores a kill in this cycle, so it reads one word high for a cycle at most
  logic [3:0] level_granted;
  logic [3:0] level_held;
  logic       urgent_next;

  // urgent when the buffer would overflow next cycle, registered a cycle ahead so the
  // bank arbiters compare no level in the access cycle; the grant arrives last and only selects
  assign level_granted = slot_count + 4'(store_in) - 4'(discard_pop);
  assign level_held = level_granted + 4'(wr_req);
  assign urgent_next = wr_gnt ? (level_granted >= 4'(GATHER_DEPTH - 1)) : (level_held >= 4'(GATHER_DEPTH - 1));

  always_comb begin
    start_hit = 1'b0;
    for (int e = 0; e < NUM_LINKS; e++) begin
      if (st_valid[e] && st_link[e] == LINK_W'(LINK) && st_desc[e] == ip_desc) begin
        start_hit = ip_active;
      end
    end
  end

  // ask for the next cell as soon as the parser has begun it, so the allocation hides behind the gather
  logic        parser_on_current;
  logic [11:0] next_cell_half;
  logic        parser_ahead;
  logic        final_ahead;

  assign parser_on_current = (pstate == P_DATA) && !hdr_valid && (wstate == W_ACTIVE);
  assign next_cell_half = {8'(cell_index) + 8'd1, 4'b0};
  assign parser_ahead = parser_on_current && ({1'b0, half_index} > next_cell_half);
  assign final_ahead = final_known && ({1'b0, packet_end_half} >= next_cell_half);

  // a new-cell word of this packet already waiting behind the head
  logic stored_ahead;

  logic [SLOTS-1:0] slot_new_cell;
  logic [SLOTS-1:0] slot_last;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_flags
    assign slot_new_cell[i] = slot_tag[i].new_cell;
    assign slot_last[i] = slot_tag[i].last;
  end

  // each slot number is formed from the read pointer directly, not by stepping from the previous one
  always_comb begin
    logic ended;
    logic [SLOT_W:0]   position;
    logic [SLOT_W-1:0] slot;
    stored_ahead = 1'b0;
    ended = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      position = {1'b0, slot_rptr} + (SLOT_W + 1)'(j);
      slot = (position >= (SLOT_W + 1)'(SLOTS)) ? SLOT_W'(position - (SLOT_W + 1)'(SLOTS)) : SLOT_W'(position);
      if (4'(j) < slot_count && !ended && slot_new_cell[slot]) begin
        stored_ahead = 1'b1;
      end
      if (slot_last[slot]) begin
        ended = 1'b1;
      end
    end
  end

  assign want_next = (wstate == W_ACTIVE) && admitted && !closing && !next_valid && !kill_cur
                     && (parser_ahead || final_ahead || stored_ahead);
  assign want_replace = (store_count == 2'd0) && ((ans_count + 2'(lk_pending)) <= 2'd1);
  assign release_spare = (store_count == 2'd2) && !start && !accept_l && !(closing_finish && admitted);

  // parser registers
  always_ff @(posedge gclk) begin
    if (rst_q[1]) begin
      pstate <= P_IDLE;
      prev <= '0;
      half_index <= '0;
      low_half <= '0;
      bank_ptr <= BANK_W'(LINK);
      tail_pending <= 1'b0;
      tail_tag <= '0;
      hdr_count <= '0;
      hdr_rid <= '0;
      hdr_chan <= '0;
      hdr_b0 <= '0;
      ctrl_buf <= '0;
      ctrl_count <= '0;
      ctrl_end <= 1'b0;
      discard_sized <= 1'b0;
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
      if (start_hdr || refuse_drop) begin
        hdr_rid[0] <= hdr_rid[1];
        hdr_chan[0] <= hdr_chan[1];
        hdr_b0[0] <= hdr_b0[1];
      end
      if (sop_data) begin
        hdr_rid[hdr_push_slot] <= {head.data[3:0], head.data[15:8], head.data[23:16]};
        hdr_chan[hdr_push_slot] <= head.user;
        hdr_b0[hdr_push_slot] <= bank_ptr;
      end
      hdr_count <= hdr_count + 2'(sop_data) - 2'(start_hdr || refuse_drop);

      // feedback buffer, outside the state case so its select sees only the feedback start
      if (ctrl_start) begin
        ctrl_buf <= {40'b0, head_masked[63:8]};
        ctrl_count <= head_bytes - 4'd1;
      end else if (pstate == P_CTRL) begin
        ctrl_buf <= ctrl_shifted;
        ctrl_count <= ctrl_count_next;
      end

      case (pstate)
        P_IDLE: begin
          if (take_idle) begin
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
                ctrl_end <= head.last;
                pstate <= P_CTRL;
              end else begin
                rlf_down <= PARENT && (head_type == 4'b0011);
                rlf_up <= PARENT && (head_type == 4'b0101);
                if (!head.last) begin
                  pstate <= P_DISCARD;
                end
              end
            end
          end
        end

        P_DATA: begin
          if (take_data) begin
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
          if (ctrl_take) begin
            ctrl_end <= head.last;
          end else if (ctrl_end && ctrl_count_next < 4'd5) begin
            pstate <= P_IDLE;
          end
        end

        default: begin
          // a dropped data PDU is still measured, so an oversize one is counted
          if (take_discard && discard_sized) begin
            half_index <= half_index + 11'd1;
            if (cut) begin
              ev_malformed <= 1'b1;
              discard_sized <= 1'b0;
            end
          end
          if (take_discard && head.last) begin
            pstate <= P_IDLE;
            discard_sized <= 1'b0;
          end
        end
      endcase

      if (void_needed) begin
        tail_pending <= 1'b1;
        tail_tag.empty <= 1'b1;
        tail_tag.last <= 1'b1;
        tail_tag.new_cell <= 1'b0;
        tail_tag.bank <= '0;
        tail_tag.tail_bytes <= '0;
        pstate <= P_DISCARD;
        discard_sized <= 1'b1;
      end
    end
  end

  // gather storage, one clock gate a slot so the slot flops need no hold mux
  // Each slot gate sits on the free clock with the datapath gate's enable
  // folded into its own, since a gate behind a gate sits a whole subtree
  // above its registers and loses that time on its enable path.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic              slot_clk;
    logic [WORD_W-1:0] word;
    word_tag_t         tag;

    bap_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (gate_enable && (rst_q[3] || (slot_wsel[i] && !slot_full))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst_q[3]) begin
        word <= '0;
        tag <= '0;
      end else begin
        word <= push_word;
        tag <= push_tag;
      end
    end

    assign slot_word[i] = word;
    assign slot_tag[i] = tag;
  end

  always_ff @(posedge gclk) begin
    if (rst_q[2]) begin
      slot_wptr <= '0;
      slot_wsel <= SLOTS'(1);
      slot_rptr <= '0;
      slot_rsel <= SLOTS'(1);
      slot_count <= '0;
      slot_full <= 1'b0;
    end else begin
      if (store_in) begin
        slot_wptr <= (slot_wptr == SLOT_W'(SLOTS - 1)) ? '0 : slot_wptr + 1'b1;
        slot_wsel <= {slot_wsel[SLOTS-2:0], slot_wsel[SLOTS-1]};
      end
      slot_full <= (store_in == store_out) ? slot_full : (store_in && slot_count == 4'(SLOTS - 1));
      if (store_out) begin
        slot_rptr <= slot_rptr_next;
        slot_rsel <= {slot_rsel[SLOTS-2:0], slot_rsel[SLOTS-1]};
      end
      slot_count <= slot_count_next;
    end
  end

  // request word and row, loaded through their own clock gate
  logic word_clk;

  // on the free clock too, with the datapath gate's enable folded in
  bap_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (gate_enable && (rst_q[2] || load)),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst_q[2]) begin
      wr_data <= '0;
      wr_row <= '0;
    end else begin
      wr_data <= head_word;
      wr_row <= head_tag.new_cell ? next_cell : cur_cell;
    end
  end

  // word counts of the packet being loaded and of the closing packet
  // The schedulers read the count of the packet in progress from a register, so the
  // counts are formed as next values here.
  logic              word_granted;
  logic              load_close;
  logic [WCNT_W-1:0] word_count_next;
  logic [WCNT_W-1:0] closing_words_next;
  logic              closing_next;

  assign word_granted = wr_req && wr_gnt;
  assign load_close = (wstate == W_ACTIVE) && !kill_cur && load_last;

  always_comb begin
    word_count_next = word_count;
    closing_words_next = closing_words;
    closing_next = closing;
    if (word_granted && closing_word) begin
      if (closing_words != {WCNT_W{1'b1}}) begin
        closing_words_next = closing_words + 1'b1;
      end
    end else if (word_granted && word_count != {WCNT_W{1'b1}}) begin
      word_count_next = word_count + 1'b1;
    end
    if (closing_finish || drop_closing) begin
      closing_next = 1'b0;
    end
    if (start) begin
      word_count_next = '0;
    end
    if (load_close) begin
      closing_next = 1'b1;
      closing_words_next = word_count + WCNT_W'(word_granted && word_count != {WCNT_W{1'b1}});
    end
  end

  // writer
  always_ff @(posedge gclk) begin
    if (rst_q[2]) begin
      wstate <= W_IDLE;
      cur_cell <= '0;
      next_cell <= '0;
      next_valid <= 1'b0;
      link_done <= 1'b0;
      cell_index <= '0;
      final_known <= 1'b0;
      packet_end_half <= '0;
      word_count <= '0;
      ip_words <= '0;
      closing <= 1'b0;
      closing_word_done <= 1'b0;
      closing_entry_done <= 1'b0;
      closing_words <= '0;
      admitted <= 1'b0;
      started <= 1'b0;
      lk_pending <= 1'b0;
      ip_active <= 1'b0;
      ip_desc <= '0;
      wr_req <= 1'b0;
      wr_bank_req <= '0;
      wr_bank_urgent <= '0;
      lw_req <= 1'b0;
      lw_cell <= '0;
      lw_is_last <= 1'b0;
      lk_up <= 1'b0;
      lk_rid <= '0;
      lk_set <= '0;
      lk_chan <= '0;
      lk_c0 <= '0;
      lk_b0 <= '0;
      lk_c0_valid <= 1'b0;
      st_req <= 1'b0;
      al_req <= 1'b0;
      al_replace <= 1'b0;
      refused <= 1'b0;
      pk_begin <= 1'b0;
      pk_end <= 1'b0;
      pk_c0 <= '0;
    end else begin
      pk_begin <= 1'b0;
      pk_end <= 1'b0;

      // lookup request
      // the fields change only while no request is up, so they hold through the cycle after the grant, where the lookup reads them
      if (start) begin
        lk_c0 <= store_cell[0];
        lk_c0_valid <= 1'b1;
        lk_rid <= hdr_rid[0];
        lk_set <= route_set(hdr_rid[0]);
        lk_chan <= hdr_chan[0];
        lk_b0 <= hdr_b0[0];
        lk_pending <= !issue_at_start;
      end else if (issue_later) begin
        lk_pending <= 1'b0;
      end
      if (refuse_drop) begin
        lk_rid <= hdr_rid[0];
        lk_set <= route_set(hdr_rid[0]);
        lk_chan <= hdr_chan[0];
        lk_b0 <= hdr_b0[0];
        lk_c0 <= '0;
        lk_c0_valid <= 1'b0;
      end
      lk_up <= lk_up_next;
      if (issue) begin
        admitted <= 1'b0;
        started <= 1'b0;
      end

      // bank word request
      // the request and its urgency are also kept as one bit a bank, so each bank arbiter reads flops of its own
      wr_req <= wr_req_next;
      wr_bank_req <= wr_bank_req_next;
      wr_bank_urgent <= {NUM_BANKS{urgent_next}} & wr_bank_req_next;
      if (wr_req && wr_gnt && closing_word) begin
        closing_word_done <= 1'b1;
      end
      word_count <= word_count_next;
      closing <= closing_next;
      closing_words <= closing_words_next;
      ip_words <= closing_next ? closing_words_next : word_count_next;

      // cell chain
      if (lw_req && lw_gnt) begin
        lw_req <= 1'b0;
        if (lw_is_last) begin
          closing_entry_done <= 1'b1;
        end else begin
          link_done <= 1'b1;
        end
      end
      if (al_req && al_gnt && !al_replace) begin
        next_cell <= al_cell;
        next_valid <= 1'b1;
        lw_req <= 1'b1;
        lw_cell <= cur_cell;
        lw_is_last <= 1'b0;
      end
      if (load && head_tag.new_cell) begin
        cur_cell <= next_cell;
        cell_index <= cell_index + 7'd1;
        next_valid <= 1'b0;
        link_done <= 1'b0;
      end

      // length of the packet being loaded, once its last beat is parsed
      if (parser_on_current && take_data && (head.last || cut)) begin
        final_known <= 1'b1;
        packet_end_half <= half_index + 11'(extra);
      end

      // allocation request
      refused <= al_req && al_replace && al_abort;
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
      if (accept_l) begin
        admitted <= 1'b1;
        ip_active <= 1'b1;
        ip_desc <= adm_desc;
        pk_begin <= 1'b1;
        pk_c0 <= ans_c0[0];
      end

      // start from an egress, registered and then accepted or refused by the buffer manager
      st_req <= start_hit && !started && !kill_cur;
      if (st_req && st_gnt && ip_active && !kill_cur) begin
        started <= 1'b1;
      end

      // end of the closing packet
      if (closing_finish || drop_closing) begin
        ip_active <= 1'b0;
        admitted <= 1'b0;
        started <= 1'b0;
        pk_end <= admitted;
      end
      if (drop_closing && !closing_entry_done) begin
        lw_req <= 1'b0;
      end

      // packet being loaded
      case (wstate)
        W_IDLE: begin
          if (start) begin
            wstate <= W_ACTIVE;
            cur_cell <= store_cell[0];
            next_valid <= 1'b0;
            link_done <= 1'b0;
            cell_index <= '0;
            final_known <= 1'b0;
          end else if (refuse_drop) begin
            wstate <= W_DISCARD;
          end
        end

        W_ACTIVE: begin
          if (kill_cur) begin
            wstate <= load_last ? W_IDLE : W_DISCARD;
            ip_active <= 1'b0;
            admitted <= 1'b0;
            started <= 1'b0;
            next_valid <= 1'b0;
            lw_req <= 1'b0;
          end else if (load_last) begin
            wstate <= W_IDLE;
            closing_word_done <= 1'b0;
            closing_entry_done <= 1'b0;
            lw_req <= 1'b1;
            lw_cell <= head_tag.new_cell ? next_cell : cur_cell;
            lw_is_last <= 1'b1;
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

  // link entry fields
  // Both fields load whenever no entry waits, and the kind flag picks one, so the
  // allocation and bank grants only reach the flag.
  logic [CELL_W-1:0] lw_next_cell;
  logic [6:0]        lw_tail_bytes;

  always_ff @(posedge gclk) begin
    if (rst_q[2]) begin
      lw_next_cell <= '0;
      lw_tail_bytes <= '0;
    end else if (lw_free) begin
      lw_next_cell <= al_cell;
      lw_tail_bytes <= head_tag.tail_bytes;
    end
  end

  assign lw_entry = {16'b0, lw_is_last ? lw_tail_bytes : 7'b0, lw_is_last, lw_is_last ? 8'b0 : lw_next_cell};

  // lookup request, in a flop of its own for the lookup so that the local decisions stay off its long wire
  (* keep *) always_ff @(posedge gclk) begin
    if (rst_q[2]) begin
      lk_req <= 1'b0;
    end else begin
      lk_req <= lk_up_next;
    end
  end

  // first cells and admission bookkeeping
  logic [1:0]             store_count_next;
  logic [1:0][CELL_W-1:0] store_cell_next;
  logic [1:0]             ans_count_next;
  logic [1:0][CELL_W-1:0] ans_c0_next;
  logic [1:0]             ans_done_next;
  logic [1:0]             ans_has_c0_next;

  always_comb begin
    store_count_next = store_count;
    store_cell_next = store_cell;
    if (start) begin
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
    ans_has_c0_next = ans_has_c0;
    if (closing_finish && ans_count != 2'd0) begin
      ans_done_next[ans_count[1]] = 1'b1;
    end
    if (ans_take) begin
      ans_c0_next[0] = ans_c0_next[1];
      ans_done_next[0] = ans_done_next[1];
      ans_has_c0_next[0] = ans_has_c0_next[1];
      ans_count_next = ans_count_next - 2'd1;
    end
    if (issue) begin
      ans_c0_next[ans_count_next[0]] = issue_at_start ? store_cell[0] : lk_c0;
      ans_done_next[ans_count_next[0]] = 1'b0;
      ans_has_c0_next[ans_count_next[0]] = 1'b1;
      ans_count_next = ans_count_next + 2'd1;
    end else if (refuse_drop) begin
      ans_done_next[ans_count_next[0]] = 1'b1;
      ans_has_c0_next[ans_count_next[0]] = 1'b0;
      ans_count_next = ans_count_next + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_q[1]) begin
      store_count <= '0;
      store_cell <= '0;
      ans_count <= '0;
      ans_c0 <= '0;
      ans_done <= '0;
      ans_has_c0 <= '0;
    end else begin
      store_count <= store_count_next;
      store_cell <= store_cell_next;
      ans_count <= ans_count_next;
      ans_c0 <= ans_c0_next;
      ans_done <= ans_done_next;
      ans_has_c0 <= ans_has_c0_next;
    end
  end

  assign al_started = started && !al_replace;
  assign ip_started = started;

  // the gate stays open in reset and whenever anything is pending
  assign gate_enable = (rst_q != '0) || head_valid || (pstate != P_IDLE) || tail_pending || hdr_valid || lk_up || lk_pending
                       || (wstate != W_IDLE) || closing || (slot_count != 4'd0) || wr_req || lw_req || al_req
                       || (ans_count != 2'd0) || (store_count != 2'd1)
                       || ev_ctrl || ev_malformed || fb_valid || rlf_down || rlf_up || pk_begin || pk_end;

endmodule
