module bap_bank_arb
  import bap_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                phase,

  input  logic [NUM_LINKS-1:0]                wr_req,
  input  logic [NUM_LINKS-1:0][BANK_W-1:0]    wr_bank,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    wr_row,
  input  logic [NUM_LINKS-1:0][3:0]           wr_level,
  output logic [NUM_LINKS-1:0]                wr_gnt,

  input  logic [NUM_LINKS-1:0]                rd_req,
  input  logic [NUM_LINKS-1:0][BANK_W-1:0]    rd_bank,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    rd_row,
  input  logic [NUM_LINKS-1:0]                rd_drain,
  output logic [NUM_LINKS-1:0]                rd_gnt,
  output logic [NUM_LINKS-1:0]                rd_sel,

  output logic                                sram_ce,
  output logic                                sram_we,
  output logic [CELL_W-1:0]                   sram_addr
);

  // lowest request above the last winner, else the lowest request
  function automatic logic [NUM_LINKS-1:0] round_robin(
    input logic [NUM_LINKS-1:0] request,
    input logic [NUM_LINKS-1:0] last
  );
    logic [NUM_LINKS-1:0] above;
    logic [NUM_LINKS-1:0] pool;
    above = request & ~(last | (last - 1'b1));
    pool = (above != '0) ? above : request;
    round_robin = pool & (~pool + 1'b1);
  endfunction

  logic                 write_cycle;
  logic [NUM_LINKS-1:0] wr_match;
  logic [NUM_LINKS-1:0] wr_urgent;
  logic [NUM_LINKS-1:0] wr_pick;
  logic [NUM_LINKS-1:0] wr_last;
  logic [NUM_LINKS-1:0] rd_match;
  logic [NUM_LINKS-1:0] rd_drains;
  logic [NUM_LINKS-1:0] rd_pick;
  logic [NUM_LINKS-1:0] rd_last;

  assign write_cycle = (phase == BANK[0]);

  // candidates
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      wr_match[i] = wr_req[i] && (wr_bank[i] == BANK_W'(BANK));
      wr_urgent[i] = wr_match[i] && (wr_level[i] >= 4'(GATHER_DEPTH - 1));
      rd_match[i] = rd_req[i] && (rd_bank[i] == BANK_W'(BANK));
      rd_drains[i] = rd_match[i] && rd_drain[i];
    end
  end

  // pick one access
  // both write picks are formed at once and chosen late, to keep the level compare off the pointer logic
  logic [NUM_LINKS-1:0] wr_urgent_pick;
  logic [NUM_LINKS-1:0] wr_match_pick;

  assign wr_urgent_pick = round_robin(wr_urgent, wr_last);
  assign wr_match_pick = round_robin(wr_match, wr_last);

  always_comb begin
    wr_pick = '0;
    rd_pick = '0;
    if (write_cycle) begin
      wr_pick = (wr_urgent != '0) ? wr_urgent_pick : wr_match_pick;
    end else begin
      rd_pick = round_robin((rd_drains != '0) ? rd_drains : rd_match, rd_last);
    end
  end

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
      wr_last <= '0;
      rd_last <= '0;
      rd_sel <= '0;
    end else begin
      if (wr_pick != '0) begin
        wr_last <= wr_pick;
      end
      if (rd_pick != '0) begin
        rd_last <= rd_pick;
      end
      rd_sel <= rd_pick;
    end
  end

endmodule
