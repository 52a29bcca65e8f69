module bap_egress_sched
  import bap_pkg::*;
#(
  parameter int LINK = 0,
  parameter int NUM_QUEUES = 32,
  parameter int BUFFER_WORDS = 8,
  parameter int PACKET_SLOTS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  output logic                                 rd_req,
  output logic [BANK_W-1:0]                    rd_bank,
  output logic [CELL_W-1:0]                    rd_row,
  output logic                                 rd_drain,
  output logic                                 rd_urgent,
  input  logic                                 rd_gnt,
  output logic                                 lr_req,
  output logic [CELL_W-1:0]                    lr_cell,
  input  logic                                 lr_gnt,
  input  logic                                 lr_valid,
  input  logic [31:0]                          lr_entry,
  output logic                                 free_valid,
  output logic [CELL_W-1:0]                    free_cell,
  output logic [NUM_LINKS-1:0]                 free_source,

  output logic                                 st_valid,
  output logic [LINK_W-1:0]                    st_link,
  output logic [DESC_W-1:0]                    st_desc,
  input  logic [NUM_LINKS-1:0]                 ip_active,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]     ip_desc,
  input  logic [NUM_LINKS-1:0][WCNT_W-1:0]     ip_words,
  input  logic [NUM_LINKS-1:0]                 ip_started,

  input  logic [NUM_QUEUES-1:0]                qe_valid,
  input  logic [NUM_QUEUES-1:0]                qe_remap,
  input  logic [NUM_QUEUES-1:0][LINK_W-1:0]    qe_link,
  input  logic [NUM_LINKS-1:0]                 qe_wait,
  output logic                                 dq_req,
  output logic [QID_W-1:0]                     dq_queue,
  output logic                                 push_ok,
  input  logic                                 dr_valid,
  input  logic [LINK_W-1:0]                    dr_link,
  input  logic                                 dr_accept,
  input  logic                                 dr_push,
  input  logic [DESC_W-1:0]                    dr_desc,
  input  logic [CELL_W-1:0]                    dr_c0,
  input  logic [BANK_W-1:0]                    dr_b0,
  input  logic [RID_W-1:0]                     dr_rid,
  input  logic [LINK_W-1:0]                    dr_ilink,
  input  logic [CHAN_W-1:0]                    dr_chan,
  input  logic [QID_W-1:0]                     dr_queue,
  input  logic                                 dr_drain,
  input  logic                                 dr_silent,
  input  logic [NUM_DESC-1:0]                  desc_aborted,
  input  logic [31:0]                          cr_nonzero,
  input  logic [31:0]                          cr_multiple,
  output logic                                 sp_valid,
  output logic [CHAN_W-1:0]                    sp_chan,
  output logic                                 df_valid,
  output logic [DESC_W-1:0]                    df_desc,
  output logic                                 df_silent,
  output logic                                 cf_valid,
  output logic [QID_W-1:0]                     cf_queue,
  output logic [NUM_QUEUES-1:0]                busy,
  input  logic                                 link_down,
  output logic                                 gb_req,
  output logic [QID_W-1:0]                     gb_queue,
  output logic [DESC_W-1:0]                    gb_desc,
  input  logic                                 gb_ack,
  output logic                                 gb_pending,
  output logic                                 rf_valid,
  output logic [CHAN_W-1:0]                    rf_chan,

  output logic                                 eg_begin,
  output logic                                 eg_drop,
  output logic [RID_W-1:0]                     eg_rid,
  output logic [CHAN_W-1:0]                    eg_chan,
  output logic [10:0]                          eg_drop_words,
  output logic                                 eg_end,
  output logic [14:0]                          eg_length,
  output logic                                 eg_full_valid,
  output logic [10:0]                          eg_full,
  input  logic                                 eg_free,
  input  logic                                 eg_packet_free,
  output logic                                 eg_hold,
  output logic                                 eg_flush,
  input  logic                                 eg_started,
  input  logic                                 eg_quiet
);

  localparam int NQ = NUM_QUEUES;
  localparam int SLOTS = 3;
  localparam bit CHILD = (LINK >= 2) && (LINK <= 4);

  // a read of a stored packet goes ahead of plain round robin while the egress holds this many words or fewer,
  // the requested one included
  localparam int URGENT_WORDS = 4;

  // packet contexts, slot 0 is the one being read
  logic [SLOTS-1:0]               ctx_valid;
  logic [SLOTS-1:0][DESC_W-1:0]   ctx_desc;
  logic [SLOTS-1:0][BANK_W-1:0]   ctx_b0;
  logic [SLOTS-1:0][RID_W-1:0]    ctx_rid;
  logic [SLOTS-1:0][LINK_W-1:0]   ctx_ilink;
  logic [SLOTS-1:0][CHAN_W-1:0]   ctx_chan;
  logic [SLOTS-1:0][QID_W-1:0]    ctx_queue;
  logic [SLOTS-1:0]               ctx_drain;
  logic [SLOTS-1:0]               ctx_silent;
  logic [SLOTS-1:0]               ctx_pushed;
  logic [SLOTS-1:0][1:0]          ctx_age;
  logic [SLOTS-1:0][1:0]          ctx_gone;
  logic [SLOTS-1:0]               ctx_checked;
  logic [SLOTS-1:0]               ctx_dropped;
  logic [SLOTS-1:0]               ctx_begun;
  logic [SLOTS-1:0][CELL_W-1:0]   ctx_cell;
  logic [SLOTS-1:0][6:0]          ctx_index;
  logic [SLOTS-1:0]               ctx_ent_valid;
  logic [SLOTS-1:0]               ctx_ent_last;
  logic [SLOTS-1:0][6:0]          ctx_ent_bytes;
  logic [SLOTS-1:0][CELL_W-1:0]   ctx_ent_next;
  logic [SLOTS-1:0]               ctx_return;
  logic [SLOTS-1:0]               ctx_gave;
  logic [SLOTS-1:0]               ctx_spent;
  logic [SLOTS-1:0]               ctx_cleared;
  logic [SLOTS-1:0]               ctx_second_known;

  // A packet is started once its first beat has been presented. Until then
  // none of its cells is freed, so that it can still go back to its queue if
  // the link fails. A packet read in full before it starts waits in the
  // parking register with its frees, and reads stay within the first cell.
  logic              head_started;
  logic              park_valid;
  logic              park_started;
  logic              park_return;
  logic              park_spent;
  logic [CELL_W-1:0] park_cell;
  logic [DESC_W-1:0] park_desc;
  logic [QID_W-1:0]  park_queue;
  logic [CHAN_W-1:0] park_chan;
  logic              started_park;
  logic              started_head;
  logic              head_started_now;

  always_comb begin
    started_park = eg_started && park_valid && !park_started;
    started_head = eg_started && !(park_valid && !park_started);
    head_started_now = head_started || started_head;
  end

  // link failure: nothing new starts, and what has not started goes back to its queues
  logic              down;
  logic [1:0]        down_age;
  logic [1:0]        read_idle;
  logic              gb_phase;
  logic              need_flush;
  logic              flush_now;
  logic [SLOTS-1:0]  return_open;
  logic              park_open;
  logic              gb_found;
  logic [1:0]        gb_pick;
  logic              gb_pick_park;
  logic              gb_from_park;
  logic [1:0]        gb_slot;
  logic              gb_spent;
  logic [CHAN_W-1:0] gb_chan;

  // read state of slot 0
  logic [10:0]       next_word;
  logic [3:0]        offset;
  logic              ahead_valid;
  logic              ahead_last;
  logic [6:0]        ahead_bytes;
  logic [CELL_W-1:0] ahead_next;
  logic              end_sent;
  logic              drop_sent;
  logic [10:0]       full_count;

  // link ram fetch, entry bits above 15 are always 0
  logic              entry_unused;
  logic              fetch_wait;
  logic [1:0]        fetch_slot;
  logic              fetch_ahead;
  logic              fetch_orphan;

  assign entry_unused = ^lr_entry[31:16];

  // credits toward the egress
  logic [3:0]        buffer_credit;
  logic [3:0]        packet_credit;

  // dequeue request
  logic              dq_pending;
  logic              dq_remap;
  logic [QID_W-1:0]  rr_remap;
  logic [QID_W-1:0]  rr_normal;

  // progress of each packet on its ingress
  logic [SLOTS-1:0]        seen_progress;
  logic [SLOTS-1:0][10:0]  seen_written;
  logic [SLOTS-1:0]        in_progress;
  logic [SLOTS-1:0][10:0]  written;
  logic [SLOTS-1:0]        settled;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_progress[s] = 1'b0;
      written[s] = '0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (ctx_ilink[s] == LINK_W'(i)) begin
          in_progress[s] = ctx_valid[s] && ip_active[i] && ip_desc[i] == ctx_desc[s];
          written[s] = {1'b0, ip_words[i]};
        end
      end
      // an ingress shows an admission a few cycles late, so absence counts only once a pushed slot has aged;
      // a packet taken from a queue was admitted at least three cycles before
      settled[s] = !ctx_pushed[s] || ctx_age[s] == 2'd2;
    end
  end

  // ingress whose packet in progress the frees of the next cycle belong to
  assign free_source = in_progress[0] ? NUM_LINKS'(1) << ctx_ilink[0] : '0;

  function automatic logic entry_allowed(
    input logic        progress,
    input logic        aged,
    input logic [10:0] words,
    input logic [6:0]  index
  );
    logic [10:0] needed;
    needed = {({1'b0, index} + 8'd1), 3'b000};
    entry_allowed = progress ? (words > needed) : aged;
  endfunction

  // words of the packet being read
  logic        packet_read;
  logic        word_ok;
  logic        word_after_ok;
  logic [10:0] word_after;

  function automatic logic word_readable(
    input logic [10:0] word,
    input logic [3:0]  place,
    input logic        progress,
    input logic        aged,
    input logic [10:0] words,
    input logic        entry_valid,
    input logic        entry_last,
    input logic [2:0]  entry_words,
    input logic        second_known,
    input logic        started,
    input logic        park_free
  );
    logic in_packet;
    logic last_cell;
    logic held;
    // An ingress links a cell only once a word goes into it, so a cell's first word needs no entry.
    // Nor does the second word of a packet whose ingress had written it when the packet was taken.
    in_packet = place == '0 || (second_known && place == 4'd1)
                || (entry_valid && (!entry_last || place <= {1'b0, entry_words}));
    last_cell = entry_valid && entry_last;
    held = !started && ((place == 4'd7 && !last_cell) || (!park_free && last_cell && place == {1'b0, entry_words}));
    word_readable = !place[3] && !held && ((progress && words > word) || (!progress && aged && in_packet));
  endfunction

  // The grant of a cell's or a packet's last word only moves the read on, and
  // slot 0 takes the step a cycle later. The read grant comes late through the
  // bank arbiters, so it must not reach every slot register. In that cycle the
  // reads follow slot 0's next cell or slot 1.
  logic              cell_pending;
  logic              done_pending;
  logic              view_reading;
  logic              view_progress;
  logic              view_settled;
  logic [10:0]       view_written;
  logic              view_ent_valid;
  logic              view_ent_last;
  logic [2:0]        view_ent_words;
  logic              view_second_known;
  logic [BANK_W-1:0] view_b0;
  logic [CELL_W-1:0] view_row;
  logic              view_drain;
  logic              view_drop;
  logic              view_started;
  logic              view_park_free;

  always_comb begin
    if (done_pending) begin
      view_reading = ctx_valid[1] && !ctx_silent[1] && !ctx_dropped[1];
      view_progress = in_progress[1];
      view_settled = settled[1];
      view_written = written[1];
      view_ent_valid = ctx_ent_valid[1];
      view_ent_last = ctx_ent_last[1];
      view_ent_words = ctx_ent_bytes[1][6:4];
      view_second_known = ctx_second_known[1];
      view_b0 = ctx_b0[1];
      view_row = ctx_cell[1];
      view_drain = ctx_drain[1];
      view_started = 1'b0;
      view_park_free = 1'b0;
    end else begin
      view_reading = ctx_valid[0] && !ctx_silent[0] && !ctx_dropped[0];
      view_progress = in_progress[0];
      view_settled = settled[0];
      view_written = written[0];
      view_ent_valid = cell_pending ? ahead_valid : ctx_ent_valid[0];
      view_ent_last = cell_pending ? ahead_last : ctx_ent_last[0];
      view_ent_words = cell_pending ? ahead_bytes[6:4] : ctx_ent_bytes[0][6:4];
      view_second_known = !cell_pending && ctx_second_known[0];
      view_b0 = ctx_b0[0];
      view_row = cell_pending ? ctx_ent_next[0] : ctx_cell[0];
      view_drain = ctx_drain[0];
      view_started = head_started;
      view_park_free = !park_valid;
    end
  end

  // offset counts the words of the current cell already granted, so the end tests stay narrow
  always_comb begin
    packet_read = ctx_ent_valid[0] && ctx_ent_last[0] && offset == {1'b0, ctx_ent_bytes[0][6:4]} + 4'd1;
    word_after = next_word + 11'd1;
    word_ok = view_reading && word_readable(next_word, offset, view_progress, view_settled, view_written,
                                            view_ent_valid, view_ent_last, view_ent_words, view_second_known,
                                            view_started, view_park_free);
    word_after_ok = view_reading && word_readable(word_after, offset + 4'd1, view_progress, view_settled, view_written,
                                                  view_ent_valid, view_ent_last, view_ent_words, view_second_known,
                                                  view_started, view_park_free);
  end

  // start check: a packet still in progress is safe once its ingress shows it started; one that has left
  // its ingress is safe once a possible abort has reached desc_aborted, which is looked up for the oldest
  // unchecked slot only and registered with the descriptor it belongs to
  logic [SLOTS-1:0]  slot_started;
  logic [SLOTS-1:0]  slot_ok;
  logic [SLOTS-1:0]  slot_ok_started;
  logic [SLOTS-1:0]  slot_drop;
  logic [SLOTS-1:0]  slot_retry;
  logic              retry_now;
  logic [1:0]        retry_slot;
  logic              oldest_found;
  logic [1:0]        oldest_slot;
  logic [DESC_W-1:0] oldest_desc;
  logic              probe_valid;
  logic [DESC_W-1:0] probe_desc;
  logic              sample_valid;
  logic [DESC_W-1:0] sample_desc;
  logic              sample_aborted;
  logic [SLOTS-1:0]  sample_fits;

  always_comb begin
    oldest_found = 1'b0;
    oldest_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (ctx_valid[s] && !ctx_checked[s] && !ctx_dropped[s]) begin
        oldest_found = 1'b1;
        oldest_slot = 2'(s);
      end
      sample_fits[s] = sample_valid && sample_desc == ctx_desc[s];
    end
    oldest_desc = ctx_desc[oldest_slot];
  end

  always_comb begin
    retry_now = 1'b0;
    retry_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      logic open;
      logic gone;
      open = ctx_valid[s] && !ctx_checked[s] && !ctx_dropped[s] && settled[s];
      gone = !in_progress[s] && ctx_gone[s] == 2'd2 && oldest_slot == 2'(s) && sample_fits[s];
      slot_started[s] = 1'b0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (ctx_ilink[s] == LINK_W'(i)) begin
          slot_started[s] = ip_started[i];
        end
      end
      slot_ok_started[s] = open && in_progress[s] && slot_started[s];
      slot_ok[s] = slot_ok_started[s] || (open && gone && !sample_aborted);
      slot_drop[s] = open && gone && sample_aborted;
      // a refused start is asked again until the ingress takes it or the packet leaves
      slot_retry[s] = open && in_progress[s] && !slot_started[s] && ctx_age[s] == 2'd2 && ctx_cleared[s];
      if (slot_retry[s]) begin
        retry_now = 1'b1;
        retry_slot = 2'(s);
      end
    end
  end

  // the oldest descriptor is registered before its abort flag is looked up, since the flags come from afar
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      probe_desc <= '0;
      sample_valid <= 1'b0;
      sample_desc <= '0;
      sample_aborted <= 1'b0;
    end else begin
      probe_valid <= oldest_found;
      probe_desc <= oldest_desc;
      sample_valid <= probe_valid;
      sample_desc <= probe_desc;
      sample_aborted <= desc_aborted[probe_desc];
    end
  end

  assign view_drop = done_pending ? slot_drop[1] : slot_drop[0];

  // last word of a cell or of the packet, should the request held now be granted
  logic read_steady;
  logic grant_last;
  logic grant_cell;

  // A packet's last word may be asked for before its link entry shows it to be
  // the last. While the parking register is taken, the grant of that word
  // counts as a plain word, and the packet stays in slot 0 until it is free.
  always_comb begin
    read_steady = !cell_pending && !done_pending && ctx_valid[0] && ctx_begun[0] && !ctx_dropped[0]
                  && !ctx_silent[0] && ctx_ent_valid[0];
    grant_last = read_steady && ctx_ent_last[0] && offset == {1'b0, ctx_ent_bytes[0][6:4]}
                 && (head_started || !park_valid);
    grant_cell = read_steady && !ctx_ent_last[0] && offset == 4'd7 && ahead_valid;
  end

  // cell steps of slot 0
  logic cell_switch;
  logic packet_done;
  logic spend_cell;

  always_comb begin
    cell_switch = 1'b0;
    packet_done = 1'b0;
    if (done_pending) begin
      packet_done = 1'b1;
    end else if (cell_pending) begin
      cell_switch = 1'b1;
    end else if (ctx_valid[0] && ctx_begun[0] && !ctx_dropped[0] && ctx_ent_valid[0]) begin
      if (ctx_silent[0]) begin
        cell_switch = !ctx_ent_last[0] && !gb_phase;
        packet_done = ctx_ent_last[0] && !gb_phase;
      end else if (!rd_req) begin
        cell_switch = !ctx_ent_last[0] && offset[3];
        packet_done = packet_read && (head_started || !park_valid);
      end
    end
    spend_cell = CHILD && cell_switch && !ctx_silent[0];
  end

  // end of the packet toward the egress, as soon as the last cell's entry is known
  logic        end_now;
  logic        end_ready;
  logic        end_ahead;
  logic [14:0] end_length;

  always_comb begin
    end_ahead = ctx_ent_valid[0] && !ctx_ent_last[0] && ahead_valid && ahead_last;
    // An egress starts a stored packet on its length, and the second word may
    // be read only once the first link entry has arrived. The length therefore
    // waits until that word has been asked for, so that it arrives before the
    // third beat needs it. A packet of two words that is not drained goes at
    // once, to keep a lone short packet within its first-beat latency.
    end_ready = ctx_valid[0] && !ctx_silent[0] && !ctx_dropped[0] && !end_sent
                && ((ctx_ent_valid[0] && ctx_ent_last[0]) || end_ahead)
                && (ctx_index[0] != '0 || end_ahead || next_word > 11'd1 || (rd_req && next_word == 11'd1) || done_pending
                    || ctx_ent_bytes[0][6:4] == 3'd0 || (!ctx_drain[0] && ctx_ent_bytes[0][6:5] == 2'd0));
    if (end_ahead) begin
      end_length = {ctx_index[0] + 7'd1, 7'b0} + 15'(ahead_bytes) + 15'd1;
    end else begin
      end_length = {ctx_index[0], 7'b0} + 15'(ctx_ent_bytes[0]) + 15'd1;
    end
  end

  // a dropped slot 0 hands its words back to the egress and leaves
  logic drop_token;
  logic drop_leave;

  always_comb begin
    drop_token = ctx_valid[0] && ctx_dropped[0] && !rd_req && next_word != '0 && !drop_sent
                 && packet_credit != '0 && !down;
    drop_leave = ctx_valid[0] && ctx_dropped[0] && !rd_req && (next_word == '0 || drop_sent || drop_token) && !gb_phase;
  end

  // credit that a commit may use on each channel
  // The spend of the last cycle is not yet in the credit shown, so its channel
  // needs two. Its channel is kept as a mask, in flops apart from the spend
  // itself, so that each slot's credit is one select from flops.
  logic [31:0] spent_cell_mask;
  logic [31:0] spent_commit_mask;
  logic        spent_commit;
  logic [31:0] credit_usable;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      logic spent;
      spent = spent_cell_mask[c] || (spent_commit && spent_commit_mask[c]);
      credit_usable[c] = spent ? cr_multiple[c] : cr_nonzero[c];
    end
  end

  // commit of the oldest unstarted slot
  // Every condition is formed for each slot at once, and the oldest candidate
  // only selects, so the credit lookup does not wait for the choice of slot.
  logic [SLOTS-1:0]  commit_candidate;
  logic [SLOTS-1:0]  commit_pick;
  logic [1:0]        commit_slot;
  logic              commit_found;
  logic              commit_now;
  logic              commit_silent;
  logic              commit_block;
  logic [CHAN_W-1:0] commit_chan;
  logic [SLOTS-1:0]  slot_credit;
  logic [SLOTS-1:0]  slot_ready;
  logic [SLOTS-1:0]  clear_now;
  logic              take_clear;

  always_comb begin
    commit_found = 1'b0;
    commit_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      commit_candidate[s] = ctx_valid[s] && !ctx_begun[s] && !ctx_dropped[s];
      if (commit_candidate[s]) begin
        commit_found = 1'b1;
        commit_slot = 2'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      commit_pick[s] = commit_candidate[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t < s && commit_candidate[t]) begin
          commit_pick[s] = 1'b0;
        end
      end
    end
    commit_chan = ctx_chan[commit_slot];
    commit_silent = ctx_silent[commit_slot];
    commit_block = drop_token || (ctx_valid[0] && ctx_dropped[0] && !drop_sent && next_word != '0);
    for (int s = 0; s < SLOTS; s++) begin
      slot_credit[s] = credit_usable[ctx_chan[s]];
      // a slot found safe through the abort sample commits a cycle after the check, off the sample's path
      slot_ready[s] = (ctx_checked[s] || slot_ok_started[s])
                      && (ctx_silent[s] || (packet_credit != '0
                                            && (!CHILD || ((ctx_cleared[s] || slot_credit[s]) && !spend_cell))));
    end
    commit_now = !commit_block && ((commit_pick & slot_ready) != '0) && (!down || commit_silent);

    // A packet still being written is claimed only after its credit check, and
    // then commits without another, so that a claimed packet never holds its
    // ingress while it waits for feedback that may have to come through it.
    // Only the oldest uncommitted packet is checked.
    for (int s = 0; s < SLOTS; s++) begin
      clear_now[s] = commit_pick[s] && !ctx_cleared[s] && slot_credit[s] && !spend_cell;
    end
    take_clear = !CHILD || dr_silent || (!commit_found && credit_usable[dr_chan] && !spend_cell);
  end

  // slot 0 leaves; an unstarted packet parks its frees, the parked ones go when it starts
  logic shift;
  logic leave_unstarted;
  logic cell_free_now;
  logic desc_free_now;
  logic park_release;

  always_comb begin
    shift = packet_done || drop_leave;
    leave_unstarted = packet_done && !ctx_silent[0] && !ctx_dropped[0] && !head_started_now;
    cell_free_now = cell_switch || (packet_done && !ctx_dropped[0] && !leave_unstarted);
    desc_free_now = shift && !leave_unstarted && !ctx_return[0] && !ctx_gave[0];
    park_release = park_valid && (park_started || started_park) && !park_return && !cell_free_now && !desc_free_now;
  end

  // answer from the queue manager
  logic take;
  logic answered;
  assign answered = dr_valid && dr_link == LINK_W'(LINK) && !dr_push;
  assign take = dr_valid && dr_link == LINK_W'(LINK) && dr_accept;

  // ingress state of the answered packet
  logic        take_progress;
  logic [10:0] take_written;

  always_comb begin
    take_progress = 1'b0;
    take_written = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (dr_ilink == LINK_W'(i)) begin
        take_progress = ip_active[i] && ip_desc[i] == dr_desc;
        take_written = {1'b0, ip_words[i]};
      end
    end
  end

  logic [1:0] count;

  always_comb begin
    count = 2'(ctx_valid[0]) + 2'(ctx_valid[1]) + 2'(ctx_valid[2]);
  end

  // link ram fetch choice
  logic              fetch_start;
  logic [1:0]        fetch_start_slot;
  logic              fetch_start_ahead;
  logic [CELL_W-1:0] fetch_start_cell;

  always_comb begin
    fetch_start = 1'b0;
    fetch_start_slot = '0;
    fetch_start_ahead = 1'b0;
    fetch_start_cell = '0;
    if (!lr_req && !fetch_wait && !shift) begin
      for (int s = SLOTS - 1; s >= 1; s--) begin
        if (ctx_valid[s] && !ctx_dropped[s] && !ctx_ent_valid[s]
            && entry_allowed(seen_progress[s], settled[s], seen_written[s], 7'd0)) begin
          fetch_start = 1'b1;
          fetch_start_slot = 2'(s);
          fetch_start_cell = ctx_cell[s];
        end
      end
      if (ctx_valid[0] && !ctx_dropped[0]) begin
        if (!ctx_ent_valid[0]) begin
          if (entry_allowed(seen_progress[0], settled[0], seen_written[0], ctx_index[0])) begin
            fetch_start = 1'b1;
            fetch_start_slot = 2'd0;
            fetch_start_cell = ctx_cell[0];
          end
        end else if (!ctx_ent_last[0] && !ahead_valid
                     && entry_allowed(seen_progress[0], settled[0], seen_written[0], ctx_index[0] + 7'd1)) begin
          fetch_start = 1'b1;
          fetch_start_slot = 2'd0;
          fetch_start_ahead = 1'b1;
          fetch_start_cell = ctx_ent_next[0];
        end
      end

      // a packet taken after it has left its ingress fetches its first entry at once
      if (!fetch_start && take && !dr_push && !take_progress) begin
        fetch_start = 1'b1;
        fetch_start_slot = count;
        fetch_start_cell = dr_c0;
      end
    end
  end

  // read request, prepared for both answers so that the grant only selects
  logic              first_ok;
  logic              switch_ok;
  logic              shift_plain;
  logic              load_hold;
  logic              load_grant;
  logic [BANK_W-1:0] bank_hold;
  logic [BANK_W-1:0] bank_grant;
  logic [CELL_W-1:0] row_hold;
  logic [CELL_W-1:0] row_grant;
  logic              drain_hold;
  logic              drain_grant;
  (* keep *) logic [10:0] word_hold;
  (* keep *) logic [10:0] word_grant;
  (* keep *) logic [3:0]  offset_hold;
  (* keep *) logic [3:0]  offset_grant;

  always_comb begin
    first_ok = ctx_valid[1] && !ctx_silent[1] && !ctx_dropped[1] && !slot_drop[1]
               && word_readable(11'd0, 4'd0, in_progress[1], settled[1], written[1],
                                ctx_ent_valid[1], ctx_ent_last[1], ctx_ent_bytes[1][6:4], 1'b0, 1'b0, 1'b0);
    switch_ok = word_readable(word_after, 4'd0, in_progress[0], settled[0], written[0],
                              ahead_valid, ahead_last, ahead_bytes[6:4], 1'b0, 1'b1, 1'b1);

    // no grant: hold the request, or load the next word or the next packet's first
    shift_plain = shift && !done_pending;
    if (shift_plain) begin
      load_hold = !(rd_req && !view_drop) && first_ok && !down;
      bank_hold = ctx_b0[1];
      row_hold = ctx_cell[1];
      drain_hold = ctx_drain[1];
      word_hold = '0;
      offset_hold = '0;
    end else begin
      load_hold = !(rd_req && !view_drop) && word_ok && !view_drop && (!down || view_started);
      bank_hold = view_b0 + offset[2:0];
      row_hold = view_row;
      drain_hold = view_drain;
      word_hold = flush_now ? '0 : next_word;
      offset_hold = (flush_now || (cell_switch && !cell_pending)) ? '0 : offset;
    end

    // grant: step to the next word, to the next cell or to slot 1
    if (grant_last) begin
      load_grant = first_ok && !down;
      bank_grant = ctx_b0[1];
      row_grant = ctx_cell[1];
      drain_grant = ctx_drain[1];
      word_grant = '0;
      offset_grant = '0;
    end else if (grant_cell) begin
      load_grant = switch_ok;
      bank_grant = ctx_b0[0];
      row_grant = ctx_ent_next[0];
      drain_grant = ctx_drain[0];
      word_grant = word_after;
      offset_grant = '0;
    end else begin
      load_grant = word_after_ok && !view_drop && (!down || view_started);
      bank_grant = view_b0 + offset[2:0] + 3'd1;
      row_grant = view_row;
      drain_grant = view_drain;
      word_grant = word_after;
      offset_grant = offset + 4'd1;
    end
  end

  // register values for either answer, kept as nets so that the grant is the last select
  logic                         space;
  (* keep *) logic              req_hold;
  (* keep *) logic              req_grant;
  (* keep *) logic [BANK_W-1:0] bank_next_hold;
  (* keep *) logic [BANK_W-1:0] bank_next_grant;
  (* keep *) logic [CELL_W-1:0] row_next_hold;
  (* keep *) logic [CELL_W-1:0] row_next_grant;
  (* keep *) logic              drain_next_hold;
  (* keep *) logic              drain_next_grant;
  (* keep *) logic [3:0]        credit_hold;
  (* keep *) logic [3:0]        credit_grant;
  (* keep *) logic              urgent_hold;
  (* keep *) logic              urgent_grant;
  logic                         stored_hold;
  logic                         stored_grant;
  logic [3:0]                   room_kept;
  logic [3:0]                   room_freed;

  always_comb begin
    space = buffer_credit != '0;
    // a request of a slot being dropped is withdrawn and its word reserved back
    req_hold = (rd_req && !view_drop) || (load_hold && space);
    req_grant = load_grant && space;
    // Bank, row, drain and urgency are used only with a request, so they load
    // whenever no request is held, whether or not one follows. This keeps the
    // read permission off their paths.
    bank_next_hold = (rd_req && !view_drop) ? rd_bank : bank_hold;
    bank_next_grant = bank_grant;
    row_next_hold = (rd_req && !view_drop) ? rd_row : row_hold;
    row_next_grant = row_grant;
    drain_next_hold = (rd_req && !view_drop) ? rd_drain : drain_hold;
    drain_next_grant = drain_grant;
    credit_hold = flush_now ? 4'(BUFFER_WORDS) : buffer_credit + 4'(eg_free) + 4'(rd_req && view_drop) - 4'(load_hold && space);
    credit_grant = buffer_credit + 4'(eg_free) - 4'(req_grant);
    stored_hold = shift_plain ? !in_progress[1] : !view_progress;
    stored_grant = grant_last ? !in_progress[1] : !view_progress;
    room_kept = buffer_credit + 4'(eg_free) + 4'(rd_req && view_drop);
    room_freed = buffer_credit + 4'(eg_free);
    urgent_hold = stored_hold && (flush_now || ((rd_req && !view_drop) ? room_kept : room_kept - 4'd1)
                                               >= 4'(BUFFER_WORDS - URGENT_WORDS));
    urgent_grant = stored_grant && room_freed - 4'd1 >= 4'(BUFFER_WORDS - URGENT_WORDS);
  end

  // next state of the slots
  logic [SLOTS-1:0]               n_valid;
  logic [SLOTS-1:0][DESC_W-1:0]   n_desc;
  logic [SLOTS-1:0][BANK_W-1:0]   n_b0;
  logic [SLOTS-1:0][RID_W-1:0]    n_rid;
  logic [SLOTS-1:0][LINK_W-1:0]   n_ilink;
  logic [SLOTS-1:0][CHAN_W-1:0]   n_chan;
  logic [SLOTS-1:0][QID_W-1:0]    n_queue;
  logic [SLOTS-1:0]               n_drain;
  logic [SLOTS-1:0]               n_silent;
  logic [SLOTS-1:0]               n_pushed;
  logic [SLOTS-1:0][1:0]          n_age;
  logic [SLOTS-1:0][1:0]          n_gone;
  logic [SLOTS-1:0]               n_checked;
  logic [SLOTS-1:0]               n_dropped;
  logic [SLOTS-1:0]               n_begun;
  logic [SLOTS-1:0][CELL_W-1:0]   n_cell;
  logic [SLOTS-1:0][6:0]          n_index;
  logic [SLOTS-1:0]               n_ent_valid;
  logic [SLOTS-1:0]               n_ent_last;
  logic [SLOTS-1:0][6:0]          n_ent_bytes;
  logic [SLOTS-1:0][CELL_W-1:0]   n_ent_next;
  logic [SLOTS-1:0]               n_return;
  logic [SLOTS-1:0]               n_gave;
  logic [SLOTS-1:0]               n_spent;
  logic [SLOTS-1:0]               n_cleared;
  logic [SLOTS-1:0]               n_second_known;
  logic [1:0]                     count_next;
  logic [1:0]                     load_slot;
  logic                           n_ahead_valid;
  logic                           n_ahead_last;
  logic [6:0]                     n_ahead_bytes;
  logic [CELL_W-1:0]              n_ahead_next;
  logic                           n_fetch_wait;
  logic [1:0]                     n_fetch_slot;
  logic                           n_fetch_ahead;
  logic                           n_fetch_orphan;
  logic                           n_lr_req;
  logic [CELL_W-1:0]              n_lr_cell;
  logic                           entry_write;
  logic [1:0]                     entry_slot;
  logic                           entry_ahead;

  always_comb begin
    n_valid = ctx_valid;
    n_desc = ctx_desc;
    n_b0 = ctx_b0;
    n_rid = ctx_rid;
    n_ilink = ctx_ilink;
    n_chan = ctx_chan;
    n_queue = ctx_queue;
    n_drain = ctx_drain;
    n_silent = ctx_silent;
    n_pushed = ctx_pushed;
    n_age = ctx_age;
    n_gone = ctx_gone;
    n_checked = ctx_checked;
    n_dropped = ctx_dropped;
    n_begun = ctx_begun;
    n_cell = ctx_cell;
    n_index = ctx_index;
    n_ent_valid = ctx_ent_valid;
    n_ent_last = ctx_ent_last;
    n_ent_bytes = ctx_ent_bytes;
    n_ent_next = ctx_ent_next;
    n_return = ctx_return;
    n_gave = ctx_gave;
    n_spent = ctx_spent;
    n_cleared = ctx_cleared;
    n_second_known = ctx_second_known;
    n_ahead_valid = ahead_valid;
    n_ahead_last = ahead_last;
    n_ahead_bytes = ahead_bytes;
    n_ahead_next = ahead_next;

    // events on the current slots
    for (int s = 0; s < SLOTS; s++) begin
      if (ctx_valid[s] && ctx_age[s] != 2'd2) begin
        n_age[s] = ctx_age[s] + 2'd1;
      end
      if (ctx_valid[s] && settled[s] && !in_progress[s] && ctx_gone[s] != 2'd2) begin
        n_gone[s] = ctx_gone[s] + 2'd1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (clear_now[s]) begin
        n_cleared[s] = 1'b1;
      end
      if (slot_ok[s] || slot_drop[s]) begin
        n_checked[s] = 1'b1;
        n_dropped[s] = slot_drop[s];
      end
    end
    if (commit_now) begin
      n_begun[commit_slot] = 1'b1;
    end

    // at the flush every packet that has not started is marked for its queue, and leaves unread
    if (flush_now) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (ctx_valid[s] && !ctx_silent[s] && !ctx_dropped[s]) begin
          n_return[s] = 1'b1;
          n_dropped[s] = 1'b1;
          n_checked[s] = 1'b1;
          n_begun[s] = 1'b0;
          n_spent[s] = ctx_begun[s] && !ctx_silent[s];
        end
      end
    end
    if (gb_ack && !gb_from_park) begin
      n_return[gb_slot] = 1'b0;
      n_gave[gb_slot] = 1'b1;
    end

    // link ram answer
    entry_write = fetch_wait && lr_valid && !fetch_orphan;
    entry_slot = fetch_slot;
    entry_ahead = fetch_ahead;
    if (entry_write) begin
      if (entry_ahead) begin
        n_ahead_valid = 1'b1;
      end else begin
        n_ent_valid[entry_slot] = 1'b1;
      end
    end

    // next cell of slot 0
    if (cell_switch) begin
      n_cell[0] = ctx_ent_next[0];
      n_index[0] = ctx_index[0] + 7'd1;
      n_ent_valid[0] = n_ahead_valid;
      n_ent_last[0] = n_ahead_last;
      n_ent_bytes[0] = n_ahead_bytes;
      n_ent_next[0] = n_ahead_next;
      n_second_known[0] = 1'b0;
      n_ahead_valid = 1'b0;
    end

    // slot 0 leaves
    if (shift) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        n_valid[s] = n_valid[s + 1];
        n_desc[s] = n_desc[s + 1];
        n_b0[s] = n_b0[s + 1];
        n_rid[s] = n_rid[s + 1];
        n_ilink[s] = n_ilink[s + 1];
        n_chan[s] = n_chan[s + 1];
        n_queue[s] = n_queue[s + 1];
        n_drain[s] = n_drain[s + 1];
        n_silent[s] = n_silent[s + 1];
        n_pushed[s] = n_pushed[s + 1];
        n_age[s] = n_age[s + 1];
        n_gone[s] = n_gone[s + 1];
        n_checked[s] = n_checked[s + 1];
        n_dropped[s] = n_dropped[s + 1];
        n_begun[s] = n_begun[s + 1];
        n_cell[s] = n_cell[s + 1];
        n_index[s] = n_index[s + 1];
        n_ent_valid[s] = n_ent_valid[s + 1];
        n_ent_last[s] = n_ent_last[s + 1];
        n_ent_bytes[s] = n_ent_bytes[s + 1];
        n_ent_next[s] = n_ent_next[s + 1];
        n_return[s] = n_return[s + 1];
        n_gave[s] = n_gave[s + 1];
        n_spent[s] = n_spent[s + 1];
        n_cleared[s] = n_cleared[s + 1];
        n_second_known[s] = n_second_known[s + 1];
      end
      n_valid[SLOTS - 1] = 1'b0;
      n_return[SLOTS - 1] = 1'b0;
      n_gave[SLOTS - 1] = 1'b0;
      n_spent[SLOTS - 1] = 1'b0;
      n_cleared[SLOTS - 1] = 1'b0;
      n_ahead_valid = 1'b0;
    end

    // new packet
    count_next = count - 2'(shift);
    load_slot = count_next;
    if (take) begin
      n_valid[load_slot] = 1'b1;
      n_desc[load_slot] = dr_desc;
      n_b0[load_slot] = dr_b0;
      n_rid[load_slot] = dr_rid;
      n_ilink[load_slot] = dr_ilink;
      n_chan[load_slot] = dr_chan;
      n_queue[load_slot] = dr_queue;
      n_drain[load_slot] = dr_drain;
      n_silent[load_slot] = dr_silent;
      n_pushed[load_slot] = dr_push;
      n_age[load_slot] = 2'd0;
      n_gone[load_slot] = 2'd0;
      n_checked[load_slot] = 1'b0;
      n_dropped[load_slot] = 1'b0;
      n_begun[load_slot] = 1'b0;
      n_cell[load_slot] = dr_c0;
      n_index[load_slot] = '0;
      n_ent_valid[load_slot] = 1'b0;
      n_ent_last[load_slot] = 1'b0;
      n_ent_bytes[load_slot] = '0;
      n_ent_next[load_slot] = '0;
      n_return[load_slot] = 1'b0;
      n_gave[load_slot] = 1'b0;
      n_spent[load_slot] = 1'b0;
      n_cleared[load_slot] = take_clear;
      n_second_known[load_slot] = take_progress && take_written > 11'd1;
      count_next = count_next + 2'd1;
    end

    // The link ram's read data arrives late, so it is written last, where it
    // passes one select into the register that the step above makes its place.
    if (entry_write && entry_ahead) begin
      n_ahead_last = lr_entry[8];
      n_ahead_bytes = lr_entry[15:9];
      n_ahead_next = lr_entry[7:0];
      if (cell_switch) begin
        n_ent_last[0] = lr_entry[8];
        n_ent_bytes[0] = lr_entry[15:9];
        n_ent_next[0] = lr_entry[7:0];
      end
    end
    if (entry_write && !entry_ahead) begin
      if (!shift && !(cell_switch && entry_slot == 2'd0)) begin
        n_ent_last[entry_slot] = lr_entry[8];
        n_ent_bytes[entry_slot] = lr_entry[15:9];
        n_ent_next[entry_slot] = lr_entry[7:0];
      end else if (shift && entry_slot != 2'd0) begin
        n_ent_last[entry_slot - 2'd1] = lr_entry[8];
        n_ent_bytes[entry_slot - 2'd1] = lr_entry[15:9];
        n_ent_next[entry_slot - 2'd1] = lr_entry[7:0];
      end
    end

    // fetch tracking
    n_lr_req = lr_req;
    n_lr_cell = lr_cell;
    n_fetch_wait = fetch_wait;
    n_fetch_slot = fetch_slot;
    n_fetch_ahead = fetch_ahead;
    n_fetch_orphan = fetch_orphan;
    if (lr_req && lr_gnt) begin
      n_lr_req = 1'b0;
      n_fetch_wait = 1'b1;
    end
    if (fetch_wait && lr_valid) begin
      n_fetch_wait = 1'b0;
      n_fetch_orphan = 1'b0;
    end
    if (fetch_start) begin
      n_lr_req = 1'b1;
      n_lr_cell = fetch_start_cell;
      n_fetch_slot = fetch_start_slot;
      n_fetch_ahead = fetch_start_ahead;
      n_fetch_orphan = 1'b0;
    end
    if (cell_switch && n_fetch_slot == 2'd0 && n_fetch_ahead) begin
      n_fetch_ahead = 1'b0;
    end
    if (shift && (lr_req || fetch_wait)) begin
      if (fetch_slot == 2'd0) begin
        if (lr_req && !lr_gnt) begin
          n_lr_req = 1'b0;
        end else begin
          n_fetch_orphan = 1'b1;
        end
      end else begin
        n_fetch_slot = fetch_slot - 2'd1;
      end
    end
  end

  // link entry fetches decide on the ingress state of the last cycle, which only errs toward waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_progress <= '1;
      seen_written <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (shift && s < SLOTS - 1) begin
          seen_progress[s] <= in_progress[s + 1];
          seen_written[s] <= written[s + 1];
        end else begin
          seen_progress[s] <= in_progress[s];
          seen_written[s] <= written[s];
        end
        // a slot loaded now starts from the ingress state of the answer
        if (take && load_slot == 2'(s)) begin
          seen_progress[s] <= take_progress;
          seen_written[s] <= take_written;
        end
      end
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
      ctx_desc <= '0;
      ctx_b0 <= '0;
      ctx_rid <= '0;
      ctx_ilink <= '0;
      ctx_chan <= '0;
      ctx_queue <= '0;
      ctx_drain <= '0;
      ctx_silent <= '0;
      ctx_pushed <= '0;
      ctx_age <= '0;
      ctx_gone <= '0;
      ctx_checked <= '0;
      ctx_dropped <= '0;
      ctx_begun <= '0;
      ctx_cell <= '0;
      ctx_index <= '0;
      ctx_ent_valid <= '0;
      ctx_ent_last <= '0;
      ctx_ent_bytes <= '0;
      ctx_ent_next <= '0;
      ctx_return <= '0;
      ctx_gave <= '0;
      ctx_spent <= '0;
      ctx_cleared <= '0;
      ctx_second_known <= '0;
      ahead_valid <= 1'b0;
      ahead_last <= 1'b0;
      ahead_bytes <= '0;
      ahead_next <= '0;
      lr_req <= 1'b0;
      lr_cell <= '0;
      fetch_wait <= 1'b0;
      fetch_slot <= '0;
      fetch_ahead <= 1'b0;
      fetch_orphan <= 1'b0;
    end else begin
      ctx_valid <= n_valid;
      ctx_desc <= n_desc;
      ctx_b0 <= n_b0;
      ctx_rid <= n_rid;
      ctx_ilink <= n_ilink;
      ctx_chan <= n_chan;
      ctx_queue <= n_queue;
      ctx_drain <= n_drain;
      ctx_silent <= n_silent;
      ctx_pushed <= n_pushed;
      ctx_age <= n_age;
      ctx_gone <= n_gone;
      ctx_checked <= n_checked;
      ctx_dropped <= n_dropped;
      ctx_begun <= n_begun;
      ctx_cell <= n_cell;
      ctx_index <= n_index;
      ctx_ent_valid <= n_ent_valid;
      ctx_ent_last <= n_ent_last;
      ctx_ent_bytes <= n_ent_bytes;
      ctx_ent_next <= n_ent_next;
      ctx_return <= n_return;
      ctx_gave <= n_gave;
      ctx_spent <= n_spent;
      ctx_cleared <= n_cleared;
      ctx_second_known <= n_second_known;
      ahead_valid <= n_ahead_valid;
      ahead_last <= n_ahead_last;
      ahead_bytes <= n_ahead_bytes;
      ahead_next <= n_ahead_next;
      lr_req <= n_lr_req;
      lr_cell <= n_lr_cell;
      fetch_wait <= n_fetch_wait;
      fetch_slot <= n_fetch_slot;
      fetch_ahead <= n_fetch_ahead;
      fetch_orphan <= n_fetch_orphan;
    end
  end

  // read request, word count and cell frees
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      cell_pending <= 1'b0;
      done_pending <= 1'b0;
      rd_bank <= '0;
      rd_row <= '0;
      rd_drain <= 1'b0;
      rd_urgent <= 1'b0;
      next_word <= '0;
      offset <= '0;
      buffer_credit <= 4'(BUFFER_WORDS);
      free_valid <= 1'b0;
      free_cell <= '0;
      cf_valid <= 1'b0;
      cf_queue <= '0;
    end else begin
      rd_req <= rd_gnt ? req_grant : req_hold;
      rd_bank <= rd_gnt ? bank_next_grant : bank_next_hold;
      rd_row <= rd_gnt ? row_next_grant : row_next_hold;
      rd_drain <= rd_gnt ? drain_next_grant : drain_next_hold;
      rd_urgent <= rd_gnt ? urgent_grant : urgent_hold;
      next_word <= rd_gnt ? word_grant : word_hold;
      offset <= rd_gnt ? offset_grant : offset_hold;
      cell_pending <= rd_gnt && grant_cell;
      done_pending <= rd_gnt && grant_last;
      buffer_credit <= rd_gnt ? credit_grant : credit_hold;
      free_valid <= cell_free_now || park_release;
      free_cell <= cell_free_now ? ctx_cell[0] : park_cell;
      cf_valid <= cell_free_now || park_release;
      cf_queue <= cell_free_now ? ctx_queue[0] : park_queue;
    end
  end

  // words of slot 0 known to be full: all but the last written one, and every word of a cell that has a successor
  logic [10:0] full_next;
  logic [10:0] cell_end;

  logic [10:0] full_written;
  logic [10:0] full_linked;
  logic        written_ok;
  logic        linked_ok;
  logic        written_over;
  logic        linked_over;
  logic        written_first;
  logic [10:0] full_unlinked;
  logic        link_wait;
  logic        second_granted;

  // the three bounds are compared side by side, not in a chain
  always_comb begin
    cell_end = {({1'b0, ctx_index[0]} + 8'd1), 3'b000};
    full_written = written[0] - 11'd1;
    written_ok = in_progress[0];
    linked_ok = ctx_ent_valid[0] && !ctx_ent_last[0];
    if (ahead_valid && !ahead_last) begin
      full_linked = cell_end + 11'd8;
    end else begin
      full_linked = cell_end;
    end
    written_over = written[0] > full_count + 11'd1;
    linked_over = full_linked > full_count;
    written_first = !linked_ok || written[0] > full_linked + 11'd1;
    full_next = full_count;
    if (written_ok && written_over && written_first) begin
      full_next = full_written;
    end else if (linked_ok && linked_over) begin
      full_next = full_linked;
    end
    full_unlinked = (written_ok && written_over) ? full_written : full_count;

    // The first cell's link entry shows its eight words at once, but its second
    // word may be read only after that entry. Its words therefore count only from
    // the grant of the second word, which then reaches the egress before the
    // two beats of the first word have left. The grant selects last.
    link_wait = ctx_index[0] == '0 && next_word[10:1] == '0;
    second_granted = rd_req && next_word == 11'd1 && rd_gnt;
  end

  // A packet whose last entry is in by its commit sends its end with its begin,
  // so that a packet of one or two words has its length in the egress with it.
  // Slot 0 is the oldest candidate while it has not begun, so any commit is its own.
  assign end_now = end_ready && (ctx_begun[0] || commit_now);

  // both packet credits are formed ahead, and the commit only selects
  logic [3:0] credit_kept;
  logic [3:0] credit_spent;

  assign credit_kept = packet_credit + 4'(eg_packet_free);
  assign credit_spent = packet_credit + 4'(eg_packet_free) - 4'd1;

  // tokens to the egress, credit spends, start requests and descriptor frees
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_begin <= 1'b0;
      eg_drop <= 1'b0;
      eg_rid <= '0;
      eg_chan <= '0;
      eg_drop_words <= '0;
      eg_end <= 1'b0;
      eg_length <= '0;
      eg_full_valid <= 1'b0;
      eg_full <= '0;
      end_sent <= 1'b0;
      drop_sent <= 1'b0;
      full_count <= '0;
      packet_credit <= 4'(PACKET_SLOTS);
      sp_valid <= 1'b0;
      sp_chan <= '0;
      spent_cell_mask <= '0;
      spent_commit_mask <= '0;
      spent_commit <= 1'b0;
      st_valid <= 1'b0;
      st_link <= '0;
      st_desc <= '0;
      df_valid <= 1'b0;
      df_desc <= '0;
      df_silent <= 1'b0;
    end else begin
      eg_begin <= (commit_now && !commit_silent) || drop_token;
      eg_drop <= drop_token;
      // the fields count only with eg_begin, so they load in every cycle
      eg_drop_words <= next_word;
      eg_rid <= ctx_rid[commit_slot];
      eg_chan <= commit_chan;
      eg_end <= end_now;
      if (end_ready) begin
        eg_length <= end_length;
      end
      if (flush_now) begin
        packet_credit <= 4'(PACKET_SLOTS);
      end else begin
        packet_credit <= ((commit_now && !commit_silent) || drop_token) ? credit_spent : credit_kept;
      end

      if (shift || !ctx_valid[0] || flush_now) begin
        end_sent <= 1'b0;
        drop_sent <= 1'b0;
        full_count <= '0;
      end else begin
        if (end_now) begin
          end_sent <= 1'b1;
        end
        if (drop_token) begin
          drop_sent <= 1'b1;
        end
        full_count <= link_wait ? full_unlinked : full_next;
      end
      // the report stays valid in the cycle the length reaches the egress, so the two meet, and this
      // holds also when slot 0 leaves in the cycle that finds its length
      eg_full_valid <= ctx_valid[0] && (ctx_begun[0] || (commit_now && commit_slot == 2'd0)) && !ctx_silent[0]
                       && !end_sent && (!shift || end_now);
      eg_full <= (link_wait && !second_granted) ? full_unlinked : full_next;

      sp_valid <= CHILD && ((commit_now && !commit_silent) || spend_cell);
      sp_chan <= spend_cell ? ctx_chan[0] : commit_chan;
      spent_cell_mask <= (CHILD && spend_cell) ? 32'(1) << ctx_chan[0] : '0;
      spent_commit_mask <= 32'(1) << commit_chan;
      spent_commit <= CHILD && commit_now && !commit_silent && !spend_cell;

      st_valid <= (take && take_clear) || retry_now;
      if (take && take_clear) begin
        st_link <= dr_ilink;
        st_desc <= dr_desc;
      end else begin
        st_link <= ctx_ilink[retry_slot];
        st_desc <= ctx_desc[retry_slot];
      end

      df_valid <= desc_free_now || park_release;
      df_desc <= desc_free_now ? ctx_desc[0] : park_desc;
      df_silent <= desc_free_now && ctx_silent[0];
    end
  end

  // queues of the packets announced to the egress, until their last beat has left
  logic [QID_W-1:0] sent_queue [PACKET_SLOTS];
  logic [3:0]       sent_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < PACKET_SLOTS; i++) begin
        sent_queue[i] <= '0;
      end
      sent_count <= '0;
    end else begin
      logic [3:0] filled;
      filled = sent_count;
      if (eg_packet_free && filled != '0) begin
        for (int i = 0; i < PACKET_SLOTS - 1; i++) begin
          sent_queue[i] <= sent_queue[i + 1];
        end
        filled = filled - 4'd1;
      end
      // the place after the last entry holds nothing yet, so it loads in every cycle
      for (int i = 0; i < PACKET_SLOTS; i++) begin
        if (4'(i) == filled) begin
          sent_queue[i] <= drop_token ? ctx_queue[0] : ctx_queue[commit_slot];
        end
      end
      if ((commit_now && !commit_silent) || drop_token) begin
        filled = filled + 4'd1;
      end
      sent_count <= flush_now ? '0 : filled;
    end
  end

  // queue choice, remapped queues first
  logic [NQ-1:0]    mine;
  logic [NQ-1:0]    pick_remap;
  logic [NQ-1:0]    pick_normal;
  logic             any_remap;
  logic             any_normal;
  logic [QID_W-1:0] chosen_remap;
  logic [QID_W-1:0] chosen_normal;
  logic             ask;

  // lowest requesting queue, found as a tree of pairs
  function automatic logic [QID_W:0] lowest_queue(input logic [NQ-1:0] request);
    logic [63:0]            found;
    logic [63:0][QID_W-1:0] index;
    found = 64'(request);
    index = '0;
    for (int level = 0; level < QID_W; level++) begin
      for (int i = 0; i < (64 >> (level + 1)); i++) begin
        logic             low_found;
        logic [QID_W-1:0] low_index;
        logic [QID_W-1:0] high_index;
        low_found = found[2 * i];
        low_index = index[2 * i];
        high_index = index[2 * i + 1] | QID_W'(1 << level);
        found[i] = low_found | found[2 * i + 1];
        index[i] = low_found ? low_index : high_index;
      end
    end
    lowest_queue = {found[0], index[0]};
  endfunction

  function automatic logic [QID_W-1:0] round_robin(
    input logic [NQ-1:0]    request,
    input logic [QID_W-1:0] pointer
  );
    logic [NQ-1:0]  upper;
    logic [QID_W:0] upper_pick;
    logic [QID_W:0] any_pick;
    for (int q = 0; q < NQ; q++) begin
      upper[q] = request[q] && QID_W'(q) >= pointer;
    end
    upper_pick = lowest_queue(upper);
    any_pick = lowest_queue(request);
    round_robin = upper_pick[QID_W] ? upper_pick[QID_W-1:0] : (any_pick[QID_W] ? any_pick[QID_W-1:0] : '0);
  endfunction

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      mine[q] = qe_valid[q] && qe_link[q] == LINK_W'(LINK);
    end
    pick_remap = mine & qe_remap;
    pick_normal = mine & ~qe_remap;
    any_remap = (pick_remap != '0);
    any_normal = (pick_normal != '0);
    chosen_remap = round_robin(pick_remap, rr_remap);
    chosen_normal = round_robin(pick_normal, rr_normal);
    ask = (!dq_pending || answered) && (any_remap || (any_normal && !qe_wait[LINK]));
    if (take || count == 2'd3 || gb_phase || (down && (((ctx_valid & ~ctx_silent) != '0) || park_valid))) begin
      ask = 1'b0;
    end
  end

  // queues of every packet held or still being sent, one decoder per packet
  logic [NQ-1:0] held_mask;

  always_comb begin
    held_mask = '0;
    if (take) begin
      held_mask = held_mask | (NQ'(1) << dr_queue);
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (ctx_valid[s]) begin
        held_mask = held_mask | (NQ'(1) << ctx_queue[s]);
      end
    end
    for (int i = 0; i < PACKET_SLOTS; i++) begin
      if (i < 32'(sent_count)) begin
        held_mask = held_mask | (NQ'(1) << sent_queue[i]);
      end
    end
    if (park_valid) begin
      held_mask = held_mask | (NQ'(1) << park_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_req <= 1'b0;
      dq_queue <= '0;
      dq_pending <= 1'b0;
      rr_remap <= '0;
      rr_normal <= '0;
      push_ok <= 1'b0;
      dq_remap <= 1'b0;
      busy <= '0;
    end else begin
      // the choice loads whenever no request is held, and the pointer moves at the answer, so the late ask
      // only sets the request flag; the queue just answered is no longer offered in the answer cycle
      if (!dq_pending || answered) begin
        dq_queue <= any_remap ? chosen_remap : chosen_normal;
        dq_remap <= any_remap;
      end
      if (answered && dq_remap) begin
        rr_remap <= (32'(dq_queue) == NQ - 1) ? '0 : dq_queue + 1'b1;
      end
      if (answered && !dq_remap) begin
        rr_normal <= (32'(dq_queue) == NQ - 1) ? '0 : dq_queue + 1'b1;
      end
      if (ask) begin
        dq_req <= 1'b1;
        dq_pending <= 1'b1;
      end else if (answered) begin
        dq_req <= 1'b0;
        dq_pending <= 1'b0;
      end
      push_ok <= count_next == 2'd0 && !park_valid && !leave_unstarted && !ask && (!dq_pending || answered)
                 && !qe_wait[LINK];
      busy <= held_mask;
    end
  end

  // link failure
  // The egress starts no packet while the link is down. Once the packet that
  // has started is read and sent, and no read or start is on its way, the
  // egress drops its buffer and list, and every packet held here that has not
  // started goes back to the head of its queue, newest first.
  always_comb begin
    need_flush = ((ctx_valid & ~ctx_silent & ~ctx_dropped) != '0) || (park_valid && !park_started)
                 || buffer_credit != 4'(BUFFER_WORDS) || packet_credit != 4'(PACKET_SLOTS);
    flush_now = down && down_age == 2'd3 && need_flush && !gb_phase && !rd_req && read_idle == 2'd3
                && !cell_pending && !done_pending && !head_started && eg_quiet && !eg_free && !eg_packet_free
                && !dq_pending;
    return_open = ctx_return;
    park_open = park_return;
    if (gb_ack && gb_from_park) begin
      park_open = 1'b0;
    end else if (gb_ack) begin
      return_open[gb_slot] = 1'b0;
    end
    gb_found = 1'b0;
    gb_pick = '0;
    gb_pick_park = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (return_open[s]) begin
        gb_found = 1'b1;
        gb_pick = 2'(s);
      end
    end
    if (!gb_found && park_open) begin
      gb_found = 1'b1;
      gb_pick_park = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      down <= 1'b0;
      down_age <= '0;
      read_idle <= '0;
      head_started <= 1'b0;
      park_valid <= 1'b0;
      park_started <= 1'b0;
      park_return <= 1'b0;
      park_spent <= 1'b0;
      park_cell <= '0;
      park_desc <= '0;
      park_queue <= '0;
      park_chan <= '0;
      gb_phase <= 1'b0;
      gb_req <= 1'b0;
      gb_queue <= '0;
      gb_desc <= '0;
      gb_from_park <= 1'b0;
      gb_slot <= '0;
      gb_spent <= 1'b0;
      gb_chan <= '0;
      gb_pending <= 1'b0;
      rf_valid <= 1'b0;
      rf_chan <= '0;
      eg_hold <= 1'b0;
      eg_flush <= 1'b0;
    end else begin
      down <= link_down;
      if (!down) begin
        down_age <= '0;
      end else if (down_age != 2'd3) begin
        down_age <= down_age + 2'd1;
      end
      if (rd_req) begin
        read_idle <= '0;
      end else if (read_idle != 2'd3) begin
        read_idle <= read_idle + 2'd1;
      end
      eg_hold <= down;
      eg_flush <= flush_now;

      // started packets
      if (shift) begin
        head_started <= 1'b0;
      end else if (started_head) begin
        head_started <= 1'b1;
      end

      // parking register, where a packet that parks in the cycle of a flush is given back like one parked before
      if (leave_unstarted) begin
        park_valid <= 1'b1;
        park_started <= 1'b0;
        park_return <= flush_now;
        park_cell <= ctx_cell[0];
        park_desc <= ctx_desc[0];
        park_queue <= ctx_queue[0];
        park_chan <= ctx_chan[0];
        park_spent <= CHILD;
      end else if (park_release || (gb_ack && gb_from_park)) begin
        park_valid <= 1'b0;
        park_started <= 1'b0;
        park_return <= 1'b0;
      end else begin
        if (started_park) begin
          park_started <= 1'b1;
        end
        if (flush_now && park_valid && !park_started) begin
          park_return <= 1'b1;
        end
      end

      // give-back, one packet at a time
      if (flush_now) begin
        gb_phase <= 1'b1;
      end else if (gb_phase && (!gb_req || gb_ack)) begin
        gb_req <= gb_found;
        gb_phase <= gb_found;
        gb_queue <= gb_pick_park ? park_queue : ctx_queue[gb_pick];
        gb_desc <= gb_pick_park ? park_desc : ctx_desc[gb_pick];
        gb_from_park <= gb_pick_park;
        gb_slot <= gb_pick;
        gb_spent <= gb_pick_park ? park_spent : ctx_spent[gb_pick];
        gb_chan <= gb_pick_park ? park_chan : ctx_chan[gb_pick];
      end
      rf_valid <= CHILD && gb_ack && gb_spent;
      rf_chan <= gb_chan;
      gb_pending <= ((ctx_valid & ~ctx_silent & ~ctx_dropped) != '0) || (park_valid && !park_started) || gb_phase;
    end
  end

  // the ingress must hold a started packet that is still in progress, and a packet is taken only into a free slot
  always_ff @(posedge clk) begin
    if (!rst && ctx_valid[0] && ctx_begun[0] && in_progress[0] && settled[0]) begin
      assert (ip_started[ctx_ilink[0]]);
    end
    if (!rst && take) begin
      assert (count_next != 2'd0 && !(count == 2'd3 && !shift));
    end
    if (!rst && leave_unstarted) begin
      assert (!park_valid);
    end
  end

endmodule
