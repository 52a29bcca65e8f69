  // packet identities, kept beside the scheduler and the egress
  logic [3:0]             free_id;
  logic [SLOTS-1:0][3:0]  slot_id;
  logic [3:0]             park_id;
  logic [3:0]             begin_id;
  logic [13:0]            begin_last_byte;
  logic [3:0][3:0]        entry_id;
  logic [3:0][13:0]       listed_last_byte;
  logic [3:0]             request_id;
  logic [3:0]             bank_id;
  logic [3:0]             buffer_in_id;
  logic [7:0][3:0]        word_id;
  logic [13:0]            full_last_byte;

  // a new packet takes an identity that nothing held uses
  function automatic logic in_use(input logic [3:0] id);
    in_use = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (u_sched.ctx_valid[s] && slot_id[s] == id) in_use = 1'b1;
    end
    if ((u_sched.park_valid && park_id == id) || (eg_begin && begin_id == id) || (u_sched.rd_req && request_id == id)
        || (read_bank && bank_id == id) || (rd_valid && buffer_in_id == id)) begin
      in_use = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      if (j < 32'(u_egress.pk_count) && !u_egress.eg_flush && entry_id[2'(u_egress.pk_read + 2'(j))] == id) in_use = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      if (i < 32'(u_egress.word_count) && !u_egress.eg_flush && word_id[3'(u_egress.read_ptr + 3'(i))] == id) in_use = 1'b1;
    end
  endfunction

  always_comb begin
    free_id = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!in_use(4'(i))) free_id = 4'(i);
    end
  end

  logic [SLOTS-1:0][3:0] slot_id_next;
  logic [3:0]            request_next;
  always_comb begin
    slot_id_next = slot_id;
    if (u_sched.shift) begin
      for (int s = 0; s < SLOTS - 1; s++) slot_id_next[s] = slot_id[s + 1];
      slot_id_next[SLOTS - 1] = '0;
    end
    if (u_sched.take) slot_id_next[load_slot] = free_id;
    if (rd_gnt) begin
      request_next = (u_sched.grant_last || u_sched.done_pending) ? slot_id[1] : slot_id[0];
    end else if (u_sched.rd_req && !u_sched.view_drop) begin
      request_next = request_id;
    end else begin
      request_next = (u_sched.shift_plain || u_sched.done_pending) ? slot_id[1] : slot_id[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_id <= '0;
      park_id <= '0;
      begin_id <= '0;
      begin_last_byte <= '0;
      entry_id <= '0;
      listed_last_byte <= '0;
      request_id <= '0;
      bank_id <= '0;
      buffer_in_id <= '0;
      word_id <= '0;
      full_last_byte <= '0;
    end else begin
      full_last_byte <= last_byte[0];
      slot_id <= slot_id_next;
      if (u_sched.leave_unstarted) park_id <= slot_id[0];
      begin_id <= u_sched.drop_token ? slot_id[0] : slot_id[u_sched.commit_slot];
      begin_last_byte <= u_sched.drop_token ? last_byte[0] : last_byte[u_sched.commit_slot];
      if (eg_begin) begin
        entry_id[u_egress.pk_write] <= begin_id;
        listed_last_byte[u_egress.pk_write] <= begin_last_byte;
      end
      request_id <= request_next;
      bank_id <= request_id;
      buffer_in_id <= bank_id;
      if (rd_valid) word_id[u_egress.write_ptr] <= buffer_in_id;
    end
  end

  // views of the list and the buffer
  logic [3:0]       listed;
  logic [3:0][1:0]  list_slot;
  logic [3:0][3:0]  list_id;
  logic             park_listed;
  logic [2:0]       park_place;
  logic [SLOTS-1:0] slot_listed;
  logic [SLOTS-1:0][2:0] slot_place;
  logic [SLOTS-1:0] slot_pending;
  logic [SLOTS-1:0] announced;
  logic [10:0]      popped;
  logic [10:0]      granted;


  always_comb begin
    for (int j = 0; j < 4; j++) begin
      listed[j] = j < 32'(u_egress.pk_count);
      list_slot[j] = 2'(u_egress.pk_read + 2'(j));
      list_id[j] = entry_id[list_slot[j]];
    end
    park_listed = 1'b0;
    park_place = '0;
    slot_listed = '0;
    slot_place = '0;
    for (int j = 3; j >= 0; j--) begin
      if (listed[j] && u_sched.park_valid && list_id[j] == park_id) begin
        park_listed = 1'b1;
        park_place = 3'(j);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (listed[j] && u_sched.ctx_valid[s] && list_id[j] == slot_id[s]) begin
          slot_listed[s] = 1'b1;
          slot_place[s] = 3'(j);
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_pending[s] = eg_begin && u_sched.ctx_valid[s] && begin_id == slot_id[s];
      announced[s] = u_sched.ctx_valid[s] && u_sched.ctx_begun[s] && !u_sched.ctx_silent[s] && !u_sched.ctx_dropped[s];
    end
    popped = u_egress.head_drop ? 11'(u_egress.beat) : 11'(u_egress.beat[11:1]);
    granted = u_sched.done_pending ? packet_words[0] : u_sched.next_word;
  end

  // words of one packet in the buffer and in flight
  function automatic logic [10:0] owned(input logic [3:0] id);
    owned = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < 32'(u_egress.word_count) && word_id[3'(u_egress.read_ptr + 3'(i))] == id) owned = owned + 11'd1;
    end
    if (rd_valid && buffer_in_id == id) owned = owned + 11'd1;
    if (read_bank && bank_id == id) owned = owned + 11'd1;
  endfunction

  // place of a word's packet in the list, past it for slot 0 not yet listed
  function automatic logic [3:0] rank(input logic [3:0] id);
    rank = 4'd15;
    if (id == slot_id[0] && u_sched.ctx_valid[0]) rank = 4'(u_egress.pk_count) + 4'd1;
    if (eg_begin && id == begin_id) rank = 4'(u_egress.pk_count);
    for (int j = 3; j >= 0; j--) begin
      if (listed[j] && list_id[j] == id) rank = 4'(j);
    end
  endfunction

  logic [10:0] cell_base;
  assign cell_base = {u_sched.ctx_index[0], 3'b000};

  always_comb begin
    if (reset_seen && !rst) begin
      // egress structure
      assert (u_egress.word_count <= 4'd8);
      assert (u_egress.write_ptr == 3'(u_egress.read_ptr + 3'(u_egress.word_count)));
      assert (u_egress.pk_count <= 3'd4);
      assert (u_egress.pk_write == 2'(u_egress.pk_read + 2'(u_egress.pk_count)));
      assert (u_egress.head_valid == (u_egress.pk_count != '0));
      if (u_egress.head_valid) begin
        assert (u_egress.head_drop == u_egress.pk_drop[u_egress.pk_read]);
        assert (u_egress.head_known == u_egress.pk_known[u_egress.pk_read]);
        assert (u_egress.head_length == u_egress.pk_length[u_egress.pk_read]);
      end else begin
        assert (u_egress.beat == '0);
      end
      assert (!u_egress.out_data_last || u_egress.tx_tvalid);
      assert (!u_egress.fb_active && !u_egress.fb_pending);
      assert (!(eg_end && eg_begin && eg_drop));
      if (u_egress.tx_tvalid && u_egress.out_data_last && !u_egress.head_drop) assert (u_egress.beat == '0);
      if (eg_quiet) assert (!u_egress.tx_tvalid && !u_egress.drop_free_late && !eg_packet_free);
      if (u_egress.drop_free_late) assert (!u_egress.tx_tvalid && u_egress.beat == '0);
      if (u_egress.tx_tvalid && !u_egress.out_data_last) assert (u_egress.head_valid && !u_egress.head_drop && u_egress.beat != '0);
      if (read_bank) assert (u_sched.read_idle == '0);
      if (rd_valid) assert (u_sched.read_idle <= 2'd1);
      if (u_egress.eg_flush) assert (!u_egress.head_valid || (!u_egress.head_drop && u_egress.beat == '0));
      if (eg_quiet) assert (!u_egress.head_valid || u_egress.beat == '0);
      if (eg_quiet && u_sched.down_age >= 2'd2) assert (!u_egress.head_valid || !u_egress.head_drop);
      if (eg_begin) assert (u_sched.down_age == '0);
      assert (eg_hold == (u_sched.down_age != '0));
      if (u_egress.head_valid && u_egress.head_drop) assert (15'(u_egress.beat) <= u_egress.head_length);
      // known entries are a prefix, and pk_open is the first unknown one
      for (int j = 0; j < 4; j++) begin
        if (listed[j]) begin
          if (u_egress.pk_known[list_slot[j]] && j > 0) assert (u_egress.pk_known[list_slot[j - 1]]);
          if (!u_egress.pk_known[list_slot[j]] && (j == 0 || u_egress.pk_known[list_slot[j > 0 ? j - 1 : 0]])) assert (u_egress.pk_open == list_slot[j]);
          if (u_egress.pk_drop[list_slot[j]]) begin
            assert (u_egress.pk_known[list_slot[j]] && u_egress.pk_length[list_slot[j]] != '0 && u_egress.pk_length[list_slot[j]] <= 15'd1024);
          end
        end
      end
      if (u_egress.pk_count == '0 || u_egress.pk_known[list_slot[32'(u_egress.pk_count) - 1]]) assert (u_egress.pk_open == u_egress.pk_write);

      // credits
      if (!u_egress.eg_flush) begin
        assert (6'(u_sched.packet_credit) + 6'(u_egress.pk_count) + 6'(eg_begin) + 6'(u_egress.tx_tvalid && u_egress.out_data_last)
                + 6'(eg_packet_free) + 6'(u_egress.drop_free_late) == 6'd4);
        assert (6'(u_sched.buffer_credit) + 6'(u_sched.rd_req) + 6'(read_bank) + 6'(rd_valid) + 6'(u_egress.word_count) + 6'(eg_free) == 6'd8);
      end else begin
        assert (u_sched.packet_credit == 4'd4 && u_sched.buffer_credit == 4'd8 && !u_sched.rd_req && !read_bank && !rd_valid && !eg_free);
        assert (!eg_begin && !u_egress.tx_tvalid && !u_egress.drop_free_late && !eg_packet_free);
        assert (u_sched.next_word == '0 && !u_sched.done_pending && !u_sched.cell_pending && !u_sched.end_sent && eg_hold && !u_sched.drop_sent);
        assert (announced == '0 && (!u_sched.park_valid || u_sched.park_started || u_sched.park_return) && !u_sched.head_started);
      end

      // scheduler slots
      assert (!u_sched.ctx_valid[1] || u_sched.ctx_valid[0]);
      assert (!u_sched.ctx_valid[2] || u_sched.ctx_valid[1]);
      if (u_sched.head_started) begin
        assert (announced[0]);
      end
      assert (!u_sched.park_started || u_sched.park_valid);
      // a drop token leaves slot 0 at once, unless a give-back holds it
      if (u_sched.drop_sent) assert (u_sched.ctx_valid[0] && u_sched.ctx_dropped[0] && (u_sched.gb_phase || u_sched.shift));
      if (u_sched.end_sent) begin
        assert (announced[0] && u_sched.ctx_ent_valid[0] && (u_sched.ctx_ent_last[0] || (u_sched.ahead_valid && u_sched.ahead_last)));
      end
      // give-back
      if (u_sched.park_return) assert (u_sched.park_valid && !u_sched.park_started && u_sched.gb_phase && announced == '0 && !eg_started);
      if (u_sched.gb_phase) assert (!u_sched.dq_pending);
      if (u_sched.gb_phase && (u_sched.park_return || u_sched.ctx_return != '0 || u_sched.ctx_gave != '0)) begin
        for (int s = 0; s < SLOTS; s++) assert (!u_sched.ctx_valid[s] || u_sched.ctx_dropped[s] || u_sched.ctx_silent[s]);
      end
      if (u_sched.gb_req) assert (u_sched.gb_phase);
      if (u_sched.gb_req && u_sched.gb_from_park) assert (u_sched.park_return);
      if (u_sched.gb_req && !u_sched.gb_from_park) begin
        assert (u_sched.gb_slot < 2'd3 && u_sched.ctx_valid[u_sched.gb_slot] && u_sched.ctx_return[u_sched.gb_slot]);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (u_sched.ctx_return[s]) assert (u_sched.gb_phase);
        if (u_sched.ctx_return[s] || u_sched.ctx_gave[s]) begin
          for (int r = 0; r < s; r++) assert (u_sched.ctx_dropped[r] || u_sched.ctx_silent[r]);
          assert (u_sched.ctx_valid[s] && u_sched.ctx_dropped[s] && !u_sched.ctx_silent[s] && !u_sched.ctx_begun[s]);
        end
      end
      for (int s = 1; s < SLOTS; s++) begin
        assert (!u_sched.ctx_valid[s] || u_sched.ctx_index[s] == '0);
        if (u_sched.ctx_valid[s] && u_sched.ctx_begun[s]) begin
          for (int r = 0; r < s; r++) assert (u_sched.ctx_begun[r] || u_sched.ctx_dropped[r]);
          assert (!(u_sched.ctx_dropped[0] && !u_sched.drop_sent && u_sched.next_word != '0));
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (u_sched.ctx_valid[s]) begin
          assert (!u_sched.ctx_begun[s] || u_sched.ctx_checked[s]);
          assert (!u_sched.ctx_begun[s] || !u_sched.ctx_dropped[s]);
          assert (!u_sched.ctx_dropped[s] || u_sched.ctx_checked[s]);
          assert (u_sched.ctx_index[s] <= last_byte[s][13:7]);
          if (u_sched.ctx_ent_valid[s] && u_sched.ctx_ent_last[s]) begin
            assert (u_sched.ctx_index[s] == last_byte[s][13:7]);
            assert (u_sched.ctx_ent_bytes[s] == last_byte[s][6:0]);
          end
          if (u_sched.ctx_ent_valid[s] && !u_sched.ctx_ent_last[s]) assert (u_sched.ctx_index[s] < last_byte[s][13:7]);
        end
      end
      // link ram fetch
      assert (!(u_sched.lr_req && u_sched.fetch_wait));
      if ((u_sched.lr_req || u_sched.fetch_wait) && !u_sched.fetch_orphan) begin
        if (u_sched.fetch_ahead) begin
          assert (u_sched.fetch_slot == '0 && u_sched.ctx_valid[0] && u_sched.ctx_ent_valid[0] && !u_sched.ctx_ent_last[0]
                  && !u_sched.ahead_valid);
        end else begin
          assert (u_sched.fetch_slot < 2'd3 && u_sched.ctx_valid[u_sched.fetch_slot] && !u_sched.ctx_ent_valid[u_sched.fetch_slot]);
        end
      end
      if (u_sched.ahead_valid) begin
        assert (u_sched.ctx_valid[0] && u_sched.ctx_ent_valid[0] && !u_sched.ctx_ent_last[0]);
        if (u_sched.ahead_last) begin
          assert (u_sched.ctx_index[0] + 7'd1 == last_byte[0][13:7]);
          assert (u_sched.ahead_bytes == last_byte[0][6:0]);
        end else begin
          assert (u_sched.ctx_index[0] + 7'd1 < last_byte[0][13:7]);
        end
      end

      // read position of slot 0
      if (u_sched.done_pending) begin
        assert (u_sched.next_word == '0 && u_sched.offset == '0 && !u_sched.cell_pending);
        assert (read_bank && bank_id == slot_id[0] && announced[0] && u_sched.ctx_ent_valid[0] && u_sched.ctx_ent_last[0]);
        assert (u_sched.head_started || !u_sched.park_valid);
      end else if (u_sched.cell_pending) begin
        assert (u_sched.next_word == cell_base + 11'd8 && u_sched.offset == '0);
        assert (read_bank && bank_id == slot_id[0] && announced[0] && u_sched.ctx_ent_valid[0] && !u_sched.ctx_ent_last[0]);
      end else if (u_sched.ctx_valid[0] && u_sched.ctx_silent[0]) begin
        assert (u_sched.next_word == '0 && u_sched.offset == '0 && !u_sched.rd_req);
      end else if (u_sched.ctx_valid[0] && !u_sched.ctx_dropped[0]) begin
        assert (u_sched.next_word == cell_base + 11'(u_sched.offset) && u_sched.offset <= 4'd8);
      end else if (u_sched.ctx_valid[0]) begin
        assert (u_sched.offset <= 4'd8 && !u_sched.rd_req);
      end else begin
        assert (u_sched.next_word == '0 && u_sched.offset == '0);
      end
      if (u_sched.ctx_valid[0]) assert (granted <= packet_words[0]);
      if (u_sched.rd_req) begin
        if (u_sched.done_pending) begin
          assert (request_id == slot_id[1] && u_sched.ctx_valid[1] && !u_sched.ctx_silent[1] && !u_sched.ctx_dropped[1]);
        end else begin
          assert (request_id == slot_id[0] && u_sched.ctx_valid[0] && u_sched.next_word < packet_words[0] && u_sched.offset < 4'd8);
        end
      end

      // identities are distinct
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < s; r++) begin
          if (u_sched.ctx_valid[s]) assert (slot_id[s] != slot_id[r]);
        end
        if (u_sched.ctx_valid[s] && u_sched.park_valid) assert (slot_id[s] != park_id);
      end
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < j; i++) begin
          if (listed[j]) assert (list_id[j] != list_id[i]);
        end
        if (listed[j] && eg_begin) assert (list_id[j] != begin_id);
      end

      // list entries against the scheduler
      if (!u_egress.eg_flush) begin
        if (u_sched.park_valid && !u_sched.park_started && !u_sched.park_return) assert (park_listed || eg_started);
        if (u_sched.park_return) assert (!park_listed);
        if (u_sched.drop_sent) begin
          assert ((slot_listed[0] && u_egress.pk_drop[list_slot[slot_place[0]]] && u_egress.pk_length[list_slot[slot_place[0]]] == 15'(u_sched.next_word))
                  || (slot_pending[0] && eg_drop && eg_drop_words == u_sched.next_word) || (!slot_listed[0] && !slot_pending[0]));
        end
        if (u_sched.park_valid && park_listed) begin
          assert (!u_egress.pk_drop[list_slot[park_place]]);
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (announced[s]) begin
            assert (slot_listed[s] || slot_pending[s]
                    || (s == 0 && (u_sched.head_started || (eg_started && !(u_sched.park_valid && !u_sched.park_started)))));
          end
          if (u_sched.ctx_valid[s] && !announced[s] && !(s == 0 && u_sched.drop_sent)) assert (!slot_listed[s] && !slot_pending[s]);
          if (slot_listed[s] && u_sched.park_valid && park_listed) assert (park_place < slot_place[s]);
          for (int r = 0; r < s; r++) begin
            if (slot_listed[s] && slot_listed[r]) assert (slot_place[r] < slot_place[s]);
            if (slot_listed[s]) assert (!slot_pending[r]);
          end
          if (slot_listed[s]) assert (!u_egress.pk_drop[list_slot[slot_place[s]]] == announced[s]);
        end
        if (eg_begin && u_sched.park_valid) assert (begin_id != park_id);
        for (int j = 0; j < 4; j++) begin
          if (listed[j] && !u_egress.pk_drop[list_slot[j]]) begin
            assert ((u_sched.park_valid && list_id[j] == park_id) || (announced[0] && list_id[j] == slot_id[0])
                    || (announced[1] && list_id[j] == slot_id[1]) || (announced[2] && list_id[j] == slot_id[2])
                    || (j == 0 && u_egress.beat != '0));
          end
          if (listed[j] && u_egress.pk_drop[list_slot[j]]) begin
            for (int s = 0; s < SLOTS; s++) assert (!u_sched.ctx_valid[s] || list_id[j] != slot_id[s] || (s == 0 && u_sched.drop_sent));
            assert (!u_sched.park_valid || list_id[j] != park_id);
          end
          // packets that have left the scheduler come before those it holds
          if (listed[j] && !(u_sched.park_valid && list_id[j] == park_id) && !(u_sched.ctx_valid[0] && list_id[j] == slot_id[0])
              && !(u_sched.ctx_valid[1] && list_id[j] == slot_id[1]) && !(u_sched.ctx_valid[2] && list_id[j] == slot_id[2])) begin
            if (park_listed && !u_egress.pk_drop[list_slot[j]]) assert (3'(j) < park_place);
            for (int s = 0; s < SLOTS; s++) begin
              if (slot_listed[s]) assert (3'(j) < slot_place[s]);
            end
          end
        end
      end

      // started packets
      if (eg_started && !u_egress.eg_flush) begin
        if (u_sched.park_valid && !u_sched.park_started) begin
          assert ((park_listed && park_place == '0 && u_egress.beat == 12'd1 && !u_egress.head_drop)
                  || (!park_listed && u_egress.tx_tvalid && u_egress.out_data_last));
        end else begin
          assert (announced[0] && !u_sched.head_started);
          assert ((slot_listed[0] && slot_place[0] == '0 && u_egress.beat == 12'd1 && !u_egress.head_drop)
                  || (!slot_listed[0] && !slot_pending[0] && u_egress.tx_tvalid && u_egress.out_data_last));
        end
      end
      if (u_sched.head_started) begin
        assert ((slot_listed[0] && slot_place[0] == '0 && u_egress.beat != '0 && !u_egress.head_drop) || (!slot_listed[0] && !slot_pending[0]));
      end
      if (u_sched.park_started) begin
        assert ((park_listed && park_place == '0 && u_egress.beat != '0) || !park_listed);
      end
      if (slot_listed[0] && slot_place[0] == '0 && u_egress.beat != '0 && !u_egress.head_drop) assert (u_sched.head_started || eg_started);
      if (u_sched.park_valid && park_listed && park_place == '0 && u_egress.beat != '0) assert (u_sched.park_started || eg_started);
      for (int s = 1; s < SLOTS; s++) begin
        if (slot_listed[s] && slot_place[s] == '0) assert (u_egress.beat == '0 && !u_egress.head_known);
        if (slot_listed[s]) assert (!u_egress.pk_known[list_slot[slot_place[s]]]);
      end

      // words in flight and in the buffer belong to listed packets or to slot 0, in list order
      if (!u_egress.eg_flush) begin
        for (int i = 0; i < 8; i++) begin
          if (i < 32'(u_egress.word_count)) begin
            assert (rank(word_id[3'(u_egress.read_ptr + 3'(i))]) != 4'd15);
            if (i + 1 < 32'(u_egress.word_count)) assert (rank(word_id[3'(u_egress.read_ptr + 3'(i))]) <= rank(word_id[3'(u_egress.read_ptr + 3'(i + 1))]));
            if (rd_valid) assert (rank(word_id[3'(u_egress.read_ptr + 3'(i))]) <= rank(buffer_in_id));
            if (read_bank) assert (rank(word_id[3'(u_egress.read_ptr + 3'(i))]) <= rank(bank_id));
          end
        end
        if (rd_valid) assert (rank(buffer_in_id) != 4'd15);
        if (read_bank) assert (rank(bank_id) != 4'd15);
        if (rd_valid && read_bank) assert (rank(buffer_in_id) <= rank(bank_id));

        // word counts of each packet
        for (int j = 0; j < 4; j++) begin
          if (listed[j]) begin
            if (u_sched.ctx_valid[0] && list_id[j] == slot_id[0]) begin
              assert (owned(list_id[j]) + (j == 0 ? popped : 11'd0) == granted);
            end else if ((u_sched.ctx_valid[1] && list_id[j] == slot_id[1]) || (u_sched.ctx_valid[2] && list_id[j] == slot_id[2])) begin
              assert (owned(list_id[j]) == '0);
            end else if (u_egress.pk_drop[list_slot[j]]) begin
              assert (owned(list_id[j]) + (j == 0 ? popped : 11'd0) == 11'(u_egress.pk_length[list_slot[j]]));
            end else begin
              assert (owned(list_id[j]) + (j == 0 ? popped : 11'd0) == 11'(listed_last_byte[list_slot[j]][13:4]) + 11'd1);
            end
          end
        end
        if (u_sched.ctx_valid[0] && !slot_listed[0]) begin
          if (u_sched.drop_sent && !slot_pending[0]) begin
            assert (owned(slot_id[0]) == '0);
          end else if (announced[0] && !slot_pending[0]) begin
            assert (owned(slot_id[0]) == '0 && granted == packet_words[0] && u_sched.end_sent && !eg_end);
          end else begin
            assert (owned(slot_id[0]) == granted);
          end
        end
        if (u_sched.park_valid && !park_listed) assert (owned(park_id) == '0);
        for (int s = 1; s < SLOTS; s++) begin
          if (u_sched.ctx_valid[s]) assert (owned(slot_id[s]) == '0);
        end
      end

      // lengths
      if (u_sched.ctx_valid[0] && !u_sched.ctx_silent[0]) assert ({u_sched.full_count, 4'b0000} <= 15'(last_byte[0]));
      if (!u_egress.eg_flush) begin
      if (u_egress.head_valid && !u_egress.head_drop) begin
        assert ({u_egress.beat, 3'b000} < 15'(listed_last_byte[u_egress.pk_read]) + 15'd4);
      end
      if (eg_full_valid) begin
        assert ({eg_full, 4'b0000} <= 15'(full_last_byte));
        assert ((u_egress.pk_open != u_egress.pk_write && listed_last_byte[u_egress.pk_open] == full_last_byte && !u_egress.pk_drop[u_egress.pk_open])
                || (u_egress.pk_open == u_egress.pk_write && eg_begin && !eg_drop && begin_last_byte == full_last_byte));
      end
      for (int j = 0; j < 4; j++) begin
        if (listed[j] && !u_egress.pk_drop[list_slot[j]] && u_egress.pk_known[list_slot[j]]) begin
          assert (u_egress.pk_length[list_slot[j]] == 15'(listed_last_byte[list_slot[j]]) + 15'd1);
        end
        for (int s = 1; s < SLOTS; s++) begin
          if (listed[j] && u_sched.ctx_valid[s] && list_id[j] == slot_id[s]) assert (listed_last_byte[list_slot[j]] == last_byte[s]);
        end
        if (listed[j] && u_sched.ctx_valid[0] && list_id[j] == slot_id[0]) begin
          assert (listed_last_byte[list_slot[j]] == last_byte[0]);
          if (!u_egress.pk_drop[list_slot[j]]) assert (u_egress.pk_known[list_slot[j]] == (u_sched.end_sent && !eg_end));
        end
        if (listed[j] && !(u_sched.ctx_valid[0] && list_id[j] == slot_id[0]) && !(u_sched.ctx_valid[1] && list_id[j] == slot_id[1])
            && !(u_sched.ctx_valid[2] && list_id[j] == slot_id[2]) && !u_egress.pk_known[list_slot[j]]) begin
          assert (eg_end && u_egress.pk_open == list_slot[j]);
        end
      end
      if (eg_end && u_egress.pk_open == u_egress.pk_write) begin
        assert (eg_begin && !eg_drop);
      end
      if (eg_end && u_egress.pk_open == u_egress.pk_write) assert (eg_length == 15'(begin_last_byte) + 15'd1);
      if (eg_end && u_egress.pk_open != u_egress.pk_write) begin
        assert (eg_length == 15'(listed_last_byte[u_egress.pk_open]) + 15'd1);
        assert (!u_egress.pk_known[u_egress.pk_open]);
        if (u_sched.ctx_valid[0] && entry_id[u_egress.pk_open] == slot_id[0]) assert (u_sched.end_sent);
        for (int s = 1; s < SLOTS; s++) assert (!u_sched.ctx_valid[s] || entry_id[u_egress.pk_open] != slot_id[s]);
      end
      if (eg_end && u_egress.pk_open == u_egress.pk_write && u_sched.ctx_valid[0] && begin_id == slot_id[0]) assert (u_sched.end_sent);
      if (eg_end && u_sched.end_sent) begin
        assert ((u_egress.pk_open != u_egress.pk_write && entry_id[u_egress.pk_open] == slot_id[0]) || (u_egress.pk_open == u_egress.pk_write && slot_pending[0]));
      end
      if (eg_end && u_egress.pk_open == u_egress.pk_write) begin
        for (int s = 1; s < SLOTS; s++) assert (!u_sched.ctx_valid[s] || begin_id != slot_id[s]);
      end
      if (eg_begin && eg_drop) begin
        assert (slot_listed == '0 && (!u_sched.park_valid || begin_id != park_id));
        for (int s = 0; s < SLOTS; s++) assert (!u_sched.ctx_valid[s] || begin_id != slot_id[s] || (s == 0 && u_sched.drop_sent));
      end
      if (eg_begin && eg_drop) assert (owned(begin_id) == eg_drop_words && eg_drop_words != '0 && eg_drop_words <= 11'd1024);
      if (eg_begin && !eg_drop) assert (slot_pending[0] || slot_pending[1] || slot_pending[2] || (u_sched.park_valid && begin_id == park_id));
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_pending[s]) assert (begin_last_byte == last_byte[s]);
      end
      if (slot_pending[0]) assert (u_sched.end_sent == (eg_end && u_egress.pk_open == u_egress.pk_write));
      end

      // the started packet of slot 0
      if (u_sched.head_started && !slot_listed[0] && !slot_pending[0]) begin
        assert (u_sched.packet_done && ((u_egress.tx_tvalid && u_egress.out_data_last) || eg_packet_free) && !eg_quiet);
      end
      if (u_sched.head_started && slot_listed[0]) assert (!eg_quiet);
      if (eg_started) begin
        assert ((u_egress.head_valid && !u_egress.head_drop && u_egress.beat == 12'd1) || (u_egress.tx_tvalid && u_egress.out_data_last));
      end

      // mutant 20 flushes only where the scheduler does
      assert (!(rest_flush && u_sched.head_started));
    end
  end
