module ingress_check
  import bap_pkg::*;
#(
  parameter int SLOTS = GATHER_DEPTH - 1,
  parameter int SLOT_W = (SLOTS > 8) ? 4 : ((SLOTS > 4) ? 3 : 2)
) (
  input logic                   clk,
  input logic [3:0]             rst_q,
  input logic                   start,
  input logic [1:0]             store_count,
  input logic [1:0]             ans_count,
  input logic [1:0]             ans_has_c0,
  input logic [1:0]             ans_done,
  input logic                   lk_pending,
  input logic                   al_req,
  input logic                   al_replace,
  input logic                   al_gnt,
  input logic [1:0]             wstate,
  input logic [1:0]             pstate,
  input logic                   next_valid,
  input logic                   admitted,
  input logic                   closing,
  input logic                   hdr_valid,
  input logic [1:0]             hdr_count,
  input logic [3:0]             slot_count,
  input logic [SLOT_W-1:0]      slot_rptr,
  input logic [SLOT_W-1:0]      slot_wptr,
  input logic [SLOTS-1:0]       slot_rsel,
  input logic [SLOTS-1:0]       slot_wsel,
  input logic                   slot_full,
  input logic [SLOTS-1:0][12:0] slot_tag,
  input logic                   tail_pending,
  input logic [12:0]            tail_tag,
  input logic [6:0]             cell_index,
  input logic [10:0]            half_index,
  input logic                   final_known,
  input logic [10:0]            packet_end_half,
  input logic                   parser_on_current,
  input logic                   parser_ahead,
  input logic                   final_ahead
);

  localparam logic [1:0] W_IDLE = 2'd0;
  localparam logic [1:0] W_ACTIVE = 2'd1;
  localparam logic [1:0] P_DATA = 2'd1;

  // word tag bits
  localparam int LAST = 11;
  localparam int NEW_CELL = 10;

  // checks begin once every reset copy has been high
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q == 4'hf) begin
      reset_seen <= 1'b1;
    end
  end

  // first cells held: spare, waiting for an answer, waiting for a lookup, or asked for
  logic [2:0] held;

  assign held = 3'(store_count)
                + 3'(ans_count != 2'd0 && ans_has_c0[0])
                + 3'(ans_count == 2'd2 && ans_has_c0[1])
                + 3'(lk_pending)
                + 3'(al_req && al_replace);

  always_comb begin
    if (reset_seen) begin
      assert (held <= 3'd2);
      assert (ans_count != 2'd3);

      // so a start never finds three spare cells
      assert (!(start && store_count == 2'd3));

      cover (held == 3'd2 && store_count == 2'd2);
      cover (held == 3'd2 && al_req && al_replace && lk_pending);
      cover (start && store_count == 2'd2);
    end
  end

`ifdef NEXT_CELL
  logic next_asked;

  assign next_asked = al_req && !al_replace;

  // words in the gather storage, oldest first, the tail word last
  logic [3:0] words;
  logic       stored_last;
  logic       new_before_last;
  logic [6:0] cells_to_last;
  logic [6:0] cells_after_last;
  logic [3:0] words_after_last;
  logic [3:0] lasts;

  always_comb begin
    logic [12:0] tag;
    logic [4:0]  position;
    words = slot_count + 4'(tail_pending);
    stored_last = 1'b0;
    new_before_last = 1'b0;
    cells_to_last = '0;
    cells_after_last = '0;
    words_after_last = '0;
    lasts = '0;
    for (int j = 0; j <= SLOTS; j++) begin
      position = 5'(slot_rptr) + 5'(j);
      if (position >= 5'(SLOTS)) begin
        position = position - 5'(SLOTS);
      end
      tag = (j == int'(slot_count)) ? tail_tag : slot_tag[position[SLOT_W-1:0]];
      if (4'(j) < words) begin
        if (!stored_last && tag[NEW_CELL]) begin
          new_before_last = 1'b1;
          cells_to_last = cells_to_last + 7'd1;
        end
        cells_after_last = tag[LAST] ? 7'd0 : (cells_after_last + 7'(tag[NEW_CELL]));
        words_after_last = tag[LAST] ? 4'd0 : (words_after_last + 4'd1);
        if (tag[LAST]) begin
          stored_last = 1'b1;
          lasts = lasts + 4'd1;
        end
      end
    end
  end

  // cell of the last word that the parser has pushed
  logic [9:0] word_index;
  logic [6:0] parser_cell;

  assign word_index = half_index[10:1];
  assign parser_cell = (word_index == 10'd0) ? 7'd0 : 7'((word_index - 10'd1) >> 3);

  logic [4:0] write_position;

  assign write_position = 5'(slot_rptr) + 5'(slot_count);

  always_comb begin
    if (reset_seen) begin
      assert (wstate != 2'd3);

      // gather storage pointers
      assert (slot_count <= 4'(SLOTS));
      assert (slot_rptr < SLOT_W'(SLOTS));
      assert (slot_full == (slot_count == 4'(SLOTS)));
      assert (slot_rsel == SLOTS'(1) << slot_rptr);
      assert (slot_wsel == SLOTS'(1) << slot_wptr);
      assert (5'(slot_wptr) == ((write_position >= 5'(SLOTS)) ? write_position - 5'(SLOTS) : write_position));
      assert (!tail_pending || tail_tag[LAST]);

      // next cell asked or held only by a packet being loaded
      assert (!next_asked || (wstate == W_ACTIVE && admitted && !closing && !lk_pending && !next_valid));
      assert (!next_valid || wstate == W_ACTIVE);
      assert (!(next_asked || next_valid) || parser_ahead || final_ahead || new_before_last);

      // no answer outstanding for an admitted packet
      assert (!(ans_count == 2'd2) || ans_done[0]);
      assert (!admitted || ans_count == 2'd0 || ans_done[ans_count[1]]);
      assert (!lk_pending || closing || ans_count == 2'd0 || ans_done[ans_count[1]]);
      assert (!(lk_pending && admitted) || closing);
      assert (!admitted || closing || wstate == W_ACTIVE);
      assert (ans_count == 2'd0 || ans_done[ans_count[1]] || closing || wstate == W_ACTIVE);

      // the parser against the gather storage
      assert (hdr_count != 2'd3);
      assert (lasts == 4'(wstate != W_IDLE) + 4'(hdr_count) - 4'(pstate == P_DATA));
      assert (!(pstate == P_DATA) || hdr_valid || wstate == W_ACTIVE);
      assert (pstate == P_DATA || words_after_last == 4'd0);
      assert (!(wstate == W_ACTIVE && parser_on_current) || !stored_last);
      assert (!(wstate == W_ACTIVE && parser_on_current) || !tail_pending);
      assert (!(wstate == W_ACTIVE && parser_on_current) || cell_index + cells_after_last == parser_cell);
      assert (!(pstate == P_DATA && hdr_valid) || cells_after_last == parser_cell);
      assert (!(wstate == W_ACTIVE && !parser_on_current) || stored_last);
      assert (!(wstate == W_ACTIVE && final_known) || (stored_last && cell_index + cells_to_last == packet_end_half[10:4]));

      // so next_valid's clear on a start in W_IDLE never acts
      assert (!(wstate != W_ACTIVE && (next_valid || (next_asked && al_gnt))));

      cover (next_asked && al_gnt);
      cover (wstate == W_ACTIVE && final_known && next_valid);
    end
  end
`endif

endmodule

bind bap_ingress ingress_check u_check (.*);
