module bap_bank_arb
  import bap_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                clk,
  input  logic                                rst,

  input  logic [NUM_LINKS-1:0]                wr_req,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    wr_row,
  input  logic [NUM_LINKS-1:0][3:0]           wr_level,
  output logic [NUM_LINKS-1:0]                wr_gnt,

  input  logic [NUM_LINKS-1:0]                rd_req,
  input  logic [NUM_LINKS-1:0][BANK_W-1:0]    rd_bank,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    rd_row,
  input  logic [NUM_LINKS-1:0]                rd_drain,
  input  logic [NUM_LINKS-1:0]                rd_urgent,
  output logic [NUM_LINKS-1:0]                rd_gnt,
  output logic [NUM_LINKS-1:0]                rd_sel,

  output logic                                sram_ce,
  output logic                                sram_we,
  output logic [CELL_W-1:0]                   sram_addr
);

  // lowest set bit
  function automatic logic [NUM_LINKS-1:0] lowest(input logic [NUM_LINKS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      lowest[i] = bits[i] && !below;
      below = below || bits[i];
    end
  endfunction

  // first of the preferred requests above the last winner, then of the preferred ones,
  // then of all requests above the last winner, then of all requests
  function automatic logic [NUM_LINKS-1:0] pick_first(
    input logic [NUM_LINKS-1:0] preferred,
    input logic [NUM_LINKS-1:0] request,
    input logic [NUM_LINKS-1:0] above
  );
    logic [NUM_LINKS-1:0] preferred_above;
    logic [NUM_LINKS-1:0] request_above;
    preferred_above = preferred & above;
    request_above = request & above;
    if (preferred_above != '0) begin
      pick_first = lowest(preferred_above);
    end else if (preferred != '0) begin
      pick_first = lowest(preferred);
    end else if (request_above != '0) begin
      pick_first = lowest(request_above);
    end else begin
      pick_first = lowest(request);
    end
  endfunction

  // links above the winner
  function automatic logic [NUM_LINKS-1:0] above_of(input logic [NUM_LINKS-1:0] winner);
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      above_of[i] = below;
      below = below || winner[i];
    end
  endfunction

  logic                 write_cycle;
  logic [NUM_LINKS-1:0] wr_match;
  logic [NUM_LINKS-1:0] wr_first;
  logic [NUM_LINKS-1:0] wr_pick;
  logic [NUM_LINKS-1:0] wr_above;
  logic [NUM_LINKS-1:0] rd_match;
  logic [NUM_LINKS-1:0] rd_drains;
  logic [NUM_LINKS-1:0] rd_urgents;
  logic [NUM_LINKS-1:0] rd_first;
  logic [NUM_LINKS-1:0] rd_pick;
  logic [NUM_LINKS-1:0] rd_above;

  // write cycle of this bank, in a flop of its own
  // Even banks write while the buffer manager's phase is 0 and odd banks while
  // it is 1. The copy is kept apart so that every request gate sees a local flop
  // instead of one phase flop that fans out to all eight arbiters.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      write_cycle <= !BANK[0];
    end else begin
      write_cycle <= !write_cycle;
    end
  end

  // candidates
  // the round robin pointers are kept as the set of links above the last winner, so no pick waits on a subtraction
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      wr_match[i] = write_cycle && wr_req[i];
      wr_first[i] = write_cycle && wr_req[i] && (wr_level[i] >= 4'(GATHER_DEPTH - 1));
      rd_match[i] = !write_cycle && rd_req[i] && (rd_bank[i] == BANK_W'(BANK));
      rd_drains[i] = rd_match[i] && rd_drain[i];
      rd_urgents[i] = rd_match[i] && rd_urgent[i];
    end
  end

  // drain reads first, then reads of egresses holding few words
  assign rd_first = (rd_drains != '0) ? rd_drains : rd_urgents;

  // pick one access
  assign wr_pick = pick_first(wr_first, wr_match, wr_above);
  assign rd_pick = pick_first(rd_first, rd_match, rd_above);

  assign wr_gnt = wr_pick;
  assign rd_gnt = rd_pick;

  // bank pins, write data is selected per bank pair outside
  always_comb begin
    sram_ce = (wr_pick != '0) || (rd_pick != '0);
    sram_we = (wr_pick != '0);
    sram_addr = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      sram_addr = sram_addr | ({CELL_W{wr_pick[i]}} & wr_row[i]) | ({CELL_W{rd_pick[i]}} & rd_row[i]);
    end
  end

  // pointers and read select
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_above <= '0;
      rd_above <= '0;
      rd_sel <= '0;
    end else begin
      if (wr_pick != '0) begin
        wr_above <= above_of(wr_pick);
      end
      if (rd_pick != '0) begin
        rd_above <= above_of(rd_pick);
      end
      rd_sel <= rd_pick;
    end
  end

endmodule
