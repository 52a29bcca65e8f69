module bap_bufmgr
  import bap_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] wr_bank_req,
  input  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] wr_bank_urgent,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    wr_row,
  input  logic [NUM_LINKS-1:0][WORD_W-1:0]    wr_data,
  output logic [NUM_LINKS-1:0]                wr_gnt,

  input  logic [NUM_LINKS-1:0]                lw_req,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    lw_cell,
  input  logic [NUM_LINKS-1:0][31:0]          lw_entry,
  output logic [NUM_LINKS-1:0]                lw_gnt,

  input  logic [NUM_LINKS-1:0]                al_req,
  input  logic [NUM_LINKS-1:0]                al_started,
  input  logic [NUM_LINKS-1:0]                al_replace,
  output logic [NUM_LINKS-1:0]                al_gnt,
  output logic [NUM_LINKS-1:0]                al_abort,
  output logic [CELL_W-1:0]                   al_cell,

  input  logic [NUM_LINKS-1:0]                pk_begin,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    pk_c0,
  input  logic [NUM_LINKS-1:0]                pk_end,
  input  logic [NUM_LINKS-1:0]                ip_active,
  input  logic [NUM_LINKS-1:0]                ip_started,
  input  logic [NUM_LINKS-1:0]                st_req,
  output logic [NUM_LINKS-1:0]                st_gnt,

  input  logic [NUM_LINKS-1:0]                rd_req,
  input  logic [NUM_LINKS-1:0][BANK_W-1:0]    rd_bank,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    rd_row,
  input  logic [NUM_LINKS-1:0]                rd_drain,
  input  logic [NUM_LINKS-1:0]                rd_urgent,
  output logic [NUM_LINKS-1:0]                rd_gnt,
  output logic [NUM_LINKS-1:0]                rd_valid,
  output logic [NUM_LINKS-1:0][WORD_W-1:0]    rd_data,

  input  logic [NUM_LINKS-1:0]                lr_req,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    lr_cell,
  output logic [NUM_LINKS-1:0]                lr_gnt,
  output logic [NUM_LINKS-1:0]                lr_valid,
  output logic [31:0]                         lr_entry,

  input  logic [NUM_LINKS-1:0]                free_valid,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0]    free_cell,
  input  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] free_source,

  output logic [8:0]                          free_cells,
  output logic                                al_event,
  output logic [LINK_W-1:0]                   al_event_link,
  output logic                                ab_valid,
  output logic [LINK_W-1:0]                   ab_link,
  output logic [7:0]                          ab_cells
);

  // lowest request above the last winner, else the lowest request
  // each pointer is kept as the set of links above its last winner, so no pick waits on a subtraction
  function automatic logic [NUM_LINKS-1:0] lowest(input logic [NUM_LINKS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      lowest[i] = bits[i] && !below;
      below = below || bits[i];
    end
  endfunction

  function automatic logic [NUM_LINKS-1:0] round_robin(
    input logic [NUM_LINKS-1:0] request,
    input logic [NUM_LINKS-1:0] above
  );
    round_robin = ((request & above) != '0) ? lowest(request & above) : lowest(request);
  endfunction

  // cell of the lowest request, through a tree of selects that does not wait for the pick
  function automatic logic [CELL_W-1:0] lowest_cell(
    input logic [NUM_LINKS-1:0]             request,
    input logic [NUM_LINKS-1:0][CELL_W-1:0] cells
  );
    logic [NUM_LINKS/2-1:0][CELL_W-1:0] pair_cell;
    logic [NUM_LINKS/2-1:0]             pair_any;
    for (int p = 0; p < NUM_LINKS / 2; p++) begin
      pair_cell[p] = request[2*p] ? cells[2*p] : cells[2*p+1];
      pair_any[p] = request[2*p] || request[2*p+1];
    end
    lowest_cell = pair_any[0] ? pair_cell[0] : (pair_any[1] ? pair_cell[1] : pair_cell[2]);
  endfunction

  function automatic logic [NUM_LINKS-1:0] above_of(input logic [NUM_LINKS-1:0] winner);
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      above_of[i] = below;
      below = below || winner[i];
    end
  endfunction

  function automatic logic [LINK_W-1:0] link_index(input logic [NUM_LINKS-1:0] onehot);
    link_index = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (onehot[i]) begin
        link_index = link_index | LINK_W'(i);
      end
    end
  endfunction

  function automatic logic [3:0] lowest16(input logic [14:0] bits);
    logic [6:0] half8;
    logic [2:0] half4;
    lowest16[3] = (bits[7:0] == '0);
    half8 = lowest16[3] ? bits[14:8] : bits[6:0];
    lowest16[2] = (half8[3:0] == '0);
    half4 = lowest16[2] ? half8[6:4] : half8[2:0];
    lowest16[1] = (half4[1:0] == '0);
    lowest16[0] = lowest16[1] ? !half4[2] : !half4[0];
  endfunction

  function automatic logic [2:0] lowest8(input logic [6:0] bits);
    logic [2:0] half4;
    lowest8[2] = (bits[3:0] == '0);
    half4 = lowest8[2] ? bits[6:4] : bits[2:0];
    lowest8[1] = (half4[1:0] == '0);
    lowest8[0] = lowest8[1] ? !half4[2] : !half4[0];
  endfunction

  // local reset copies, each loads a few hundred flops at most
  // keep stops synthesis from merging the equal copies
  localparam int RESETS = 8;

  logic [RESETS-1:0] rst_q;

  for (genvar i = 0; i < RESETS; i++) begin : g_reset
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= rst;
    end

    assign rst_q[i] = copy;
  end

  // bank phase
  logic phase;

  always_ff @(posedge clk) begin
    if (rst_q[0]) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // banks and their arbiters
  logic [NUM_BANKS-1:0]                   bank_ce;
  logic [NUM_BANKS-1:0]                   bank_we;
  logic [NUM_BANKS-1:0][CELL_W-1:0]       bank_addr;
  logic [NUM_BANKS/2-1:0][WORD_W-1:0]     pair_wdata;
  logic [NUM_BANKS-1:0][WORD_W-1:0]       bank_rdata;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]    bank_wr_req;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0][3:0] bank_wr_level;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]    bank_wr_gnt;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]    bank_rd_gnt;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]    bank_rd_sel;

  // each arbiter sees an urgent writer's level as all ones and any other as 0, so its
  // comparison with GATHER_DEPTH - 1 reduces to the writer's registered urgent bit
  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_bank_req
    for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link
      assign bank_wr_req[j][i] = wr_bank_req[i][j];
      assign bank_wr_level[j][i] = {4{wr_bank_urgent[i][j]}};
    end
  end

  bap_bank_arb #(.BANK(0)) u_arb0 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[0]), .wr_level(bank_wr_level[0]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[0]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[0]), .rd_sel(bank_rd_sel[0]),
    .sram_ce(bank_ce[0]), .sram_we(bank_we[0]), .sram_addr(bank_addr[0])
  );

  bap_bank_arb #(.BANK(1)) u_arb1 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[1]), .wr_level(bank_wr_level[1]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[1]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[1]), .rd_sel(bank_rd_sel[1]),
    .sram_ce(bank_ce[1]), .sram_we(bank_we[1]), .sram_addr(bank_addr[1])
  );

  bap_bank_arb #(.BANK(2)) u_arb2 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[2]), .wr_level(bank_wr_level[2]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[2]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[2]), .rd_sel(bank_rd_sel[2]),
    .sram_ce(bank_ce[2]), .sram_we(bank_we[2]), .sram_addr(bank_addr[2])
  );

  bap_bank_arb #(.BANK(3)) u_arb3 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[3]), .wr_level(bank_wr_level[3]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[3]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[3]), .rd_sel(bank_rd_sel[3]),
    .sram_ce(bank_ce[3]), .sram_we(bank_we[3]), .sram_addr(bank_addr[3])
  );

  bap_bank_arb #(.BANK(4)) u_arb4 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[4]), .wr_level(bank_wr_level[4]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[4]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[4]), .rd_sel(bank_rd_sel[4]),
    .sram_ce(bank_ce[4]), .sram_we(bank_we[4]), .sram_addr(bank_addr[4])
  );

  bap_bank_arb #(.BANK(5)) u_arb5 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[5]), .wr_level(bank_wr_level[5]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[5]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[5]), .rd_sel(bank_rd_sel[5]),
    .sram_ce(bank_ce[5]), .sram_we(bank_we[5]), .sram_addr(bank_addr[5])
  );

  bap_bank_arb #(.BANK(6)) u_arb6 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[6]), .wr_level(bank_wr_level[6]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[6]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[6]), .rd_sel(bank_rd_sel[6]),
    .sram_ce(bank_ce[6]), .sram_we(bank_we[6]), .sram_addr(bank_addr[6])
  );

  bap_bank_arb #(.BANK(7)) u_arb7 (
    .clk(clk), .rst(rst_q[0]),
    .wr_req(bank_wr_req[7]), .wr_level(bank_wr_level[7]), .wr_row(wr_row), .wr_gnt(bank_wr_gnt[7]),
    .rd_req(rd_req), .rd_bank(rd_bank), .rd_row(rd_row), .rd_drain(rd_drain), .rd_urgent(rd_urgent), .rd_gnt(bank_rd_gnt[7]), .rd_sel(bank_rd_sel[7]),
    .sram_ce(bank_ce[7]), .sram_we(bank_we[7]), .sram_addr(bank_addr[7])
  );

  bap_sram_bank u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(pair_wdata[0]), .rdata(bank_rdata[0]));
  bap_sram_bank u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(pair_wdata[0]), .rdata(bank_rdata[1]));
  bap_sram_bank u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(pair_wdata[1]), .rdata(bank_rdata[2]));
  bap_sram_bank u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(pair_wdata[1]), .rdata(bank_rdata[3]));
  bap_sram_bank u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(pair_wdata[2]), .rdata(bank_rdata[4]));
  bap_sram_bank u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(pair_wdata[2]), .rdata(bank_rdata[5]));
  bap_sram_bank u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(pair_wdata[3]), .rdata(bank_rdata[6]));
  bap_sram_bank u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(pair_wdata[3]), .rdata(bank_rdata[7]));

  // the two banks of a pair are never in their write cycle together, so they share one write mux
  always_comb begin
    logic [NUM_LINKS-1:0] pick;
    for (int p = 0; p < NUM_BANKS / 2; p++) begin
      pick = bank_wr_gnt[2*p] | bank_wr_gnt[2*p+1];
      pair_wdata[p] = '0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        pair_wdata[p] = pair_wdata[p] | ({WORD_W{pick[i]}} & wr_data[i]);
      end
    end
  end

  // grants
  always_comb begin
    wr_gnt = '0;
    rd_gnt = '0;
    for (int j = 0; j < NUM_BANKS; j++) begin
      wr_gnt = wr_gnt | bank_wr_gnt[j];
      rd_gnt = rd_gnt | bank_rd_gnt[j];
    end
  end

  // read crossbar into the first read-data buffers
  // Read data crosses the bank mux in the access cycle and is registered there,
  // so the long wire to the egress read buffers has a cycle of its own. Each
  // buffer loads through a gate of its own, so it needs no hold multiplexer.
  logic [NUM_LINKS-1:0]             read_select;
  logic [NUM_LINKS-1:0][WORD_W-1:0] read_word;

  always_comb begin
    logic [NUM_LINKS-1:0] select;
    read_select = '0;
    read_word = '0;
    for (int j = 0; j < NUM_BANKS; j++) begin
      select = bank_rd_sel[j];
      read_select = read_select | select;
      for (int e = 0; e < NUM_LINKS; e++) begin
        read_word[e] = read_word[e] | ({WORD_W{select[e]}} & bank_rdata[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q[0]) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= read_select;
    end
  end

  for (genvar e = 0; e < NUM_LINKS; e++) begin : g_read
    logic              read_clk;
    logic [WORD_W-1:0] word;

    bap_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst_q[0] || read_select[e]),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (rst_q[0]) begin
        word <= '0;
      end else begin
        word <= read_word[e];
      end
    end

    assign rd_data[e] = word;
  end

  // cell link ram
  logic [NUM_LINKS-1:0] lw_above;
  logic [NUM_LINKS-1:0] lw_pick;
  logic [NUM_LINKS-1:0] lr_above;
  logic [NUM_LINKS-1:0] lr_pick;
  logic [CELL_W-1:0]    lw_pick_cell;
  logic [31:0]          lw_pick_entry;
  logic                 link_wen;
  logic [6:0]           link_waddr;
  logic [31:0]          link_wentry;
  logic                 link_wmask_high;
  logic                 link_wmask_low;
  logic                 link_ren;
  logic [6:0]           link_raddr;
  logic [63:0]          link_rdata;
  logic                 link_rhalf;
  logic                 link_rhalf_next;

  assign lw_pick = round_robin(lw_req, lw_above);
  assign lr_pick = round_robin(lr_req, lr_above);
  assign lw_gnt = lw_pick;
  assign lr_gnt = lr_pick;

  always_comb begin
    lw_pick_cell = '0;
    lw_pick_entry = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      lw_pick_cell = lw_pick_cell | ({CELL_W{lw_pick[i]}} & lw_cell[i]);
      lw_pick_entry = lw_pick_entry | ({32{lw_pick[i]}} & lw_entry[i]);
    end
  end

  // the read address is selected straight from the requests, beside the pick
  logic [CELL_W-1:0] link_rcell;

  assign link_rcell = ((lr_req & lr_above) != '0) ? lowest_cell(lr_req & lr_above, lr_cell) : lowest_cell(lr_req, lr_cell);
  assign link_ren = (lr_req != '0);
  assign link_raddr = link_rcell[7:1];
  assign link_rhalf_next = link_rcell[0];

  // the write is made one cycle after its grant, still ahead of any read that the grant allows
  always_ff @(posedge clk) begin
    if (rst_q[0]) begin
      link_wen <= 1'b0;
      link_waddr <= '0;
      link_wentry <= '0;
      link_wmask_high <= 1'b0;
      link_wmask_low <= 1'b0;
    end else begin
      link_wen <= (lw_pick != '0);
      link_waddr <= lw_pick_cell[7:1];
      link_wentry <= lw_pick_entry;
      link_wmask_high <= (lw_pick != '0) && lw_pick_cell[0];
      link_wmask_low <= (lw_pick != '0) && !lw_pick_cell[0];
    end
  end

  bap_sram_regfile u_link (
    .rclk  (clk),
    .ren   (link_ren),
    .raddr (link_raddr),
    .rdata (link_rdata),
    .wclk  (clk),
    .wen   (link_wen),
    .waddr (link_waddr),
    .wdata ({link_wentry, link_wentry}),
    .wmask ({{32{link_wmask_high}}, {32{link_wmask_low}}})
  );

  always_ff @(posedge clk) begin
    if (rst_q[0]) begin
      lw_above <= '0;
      lr_above <= '0;
      lr_valid <= '0;
      link_rhalf <= 1'b0;
    end else begin
      if (lw_pick != '0) begin
        lw_above <= above_of(lw_pick);
      end
      if (lr_pick != '0) begin
        lr_above <= above_of(lr_pick);
        link_rhalf <= link_rhalf_next;
      end
      lr_valid <= lr_pick;
    end
  end

  assign lr_entry = link_rhalf ? link_rdata[63:32] : link_rdata[31:0];

  // free-cell bitmap and prefetched cell
  logic [NUM_CELLS-1:0] free_map;
  logic [NUM_CELLS-1:0] free_map_next;
  logic [8:0]           free_count;
  logic                 spare_valid;
  logic [CELL_W-1:0]    spare_cell;
  logic [1:0]           half_any;
  logic [1:0][6:0]      first_index;
  logic [CELL_W-1:0]    first_free;
  logic                 any_free;
  logic                 clear_valid;
  logic [NUM_CELLS-1:0] clear_map;

  // even and odd cells are taken in alternate cycles, so a loaded spare can leave the bitmap one cycle later
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0]      group_any;
    logic [7:0][3:0] group_low;
    logic [2:0]      first_group;

    for (genvar g = 0; g < 8; g++) begin : g_group
      logic [15:0] bits;

      for (genvar b = 0; b < 16; b++) begin : g_bit
        assign bits[b] = free_map[2*(16*g+b)+h];
      end

      assign group_any[g] = (bits != '0);
      assign group_low[g] = lowest16(bits[14:0]);
    end

    assign first_group = lowest8(group_any[6:0]);
    assign first_index[h] = {first_group, group_low[first_group]};
    assign half_any[h] = (group_any != '0);
  end

  always_comb begin
    first_free = {first_index[phase], phase};
    any_free = half_any[phase];
  end

  // allocation and start acceptance
  logic [NUM_LINKS-1:0] started_req;
  logic [NUM_LINKS-1:0] reserved_req;
  logic [NUM_LINKS-1:0] other_req;
  logic [NUM_LINKS-1:0] started_above;
  logic [NUM_LINKS-1:0] other_above;
  logic [NUM_LINKS-1:0] start_above;
  logic [NUM_LINKS-1:0] reserved_pick;
  logic [NUM_LINKS-1:0] started_pick;
  logic [NUM_LINKS-1:0] other_pick;
  logic [NUM_LINKS-1:0] start_pick;
  logic [2:0]           started_count;
  logic [2:0]           accepted_count;
  logic [2:0]           held_count;
  logic [3:0]           reserve_next;
  logic [12:0]          reserve_hot;
  logic [19:0]          free_above;
  logic [19:0]          free_above_next;
  logic [8:0]           freed_count_q;
  logic                 room;
  logic                 room_after_grant;
  logic                 room_wide;
  logic                 reserved_grant;
  logic                 start_accept;
  logic                 start_all;
  logic [8:0]           free_count_next_value;
  logic                 grant_any;
  logic                 spare_load;
  logic [NUM_LINKS-1:0] abort_pick;
  logic [NUM_LINKS-1:0] release_pick;

  // cells held back for started packets
  // A started packet may take one cell after its start, and one for each cell
  // that its egress frees while reading it. No other request may take these,
  // because the egress that reads a packet frees nothing more until the packet
  // gets its next cell.
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] source_q;
  logic [NUM_LINKS-1:0]                reading;
  logic [NUM_LINKS-1:0]                reader_freed;
  logic [NUM_LINKS-1:0]                held;
  logic [NUM_LINKS-1:0]                start_taken;

  always_comb begin
    reading = '0;
    reader_freed = '0;
    for (int e = 0; e < NUM_LINKS; e++) begin
      reading = reading | source_q[e];
      reader_freed = reader_freed | ({NUM_LINKS{free_valid[e]}} & source_q[e]);
    end
    reading = reading & ip_active & ip_started;
  end

  assign started_req = al_req & ~al_replace & al_started;
  assign reserved_req = started_req & (~start_taken | held);
  assign other_req = al_req & ~started_req;
  assign reserved_pick = round_robin(reserved_req, started_above);
  assign started_pick = round_robin(started_req, started_above);
  assign other_pick = round_robin(other_req, other_above);
  assign start_pick = round_robin(st_req, start_above);

  // R from registered flags and held cells plus the starts accepted in the last cycle, which the flags do not show yet
  // an ending packet leaves R one cycle late, which only errs towards refusing
  always_comb begin
    started_count = '0;
    accepted_count = '0;
    held_count = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      started_count = started_count + 3'(ip_active[i] & ip_started[i]);
      accepted_count = accepted_count + 3'(st_gnt[i]);
      held_count = held_count + 3'(held[i]);
    end
  end

  // FREE_CELLS against R, R + 1 and R + 7, from a registered one-hot R and a
  // registered compare of FREE_CELLS with each value R + 7 can take, so the
  // grants no longer wait on an adder and a magnitude compare
  assign reserve_next = 4'(started_count) + 4'(accepted_count) + 4'(held_count);
  assign room = (free_above[12:0] & reserve_hot) != '0;
  assign room_after_grant = (free_above[13:1] & reserve_hot) != '0;
  assign room_wide = (free_above[19:7] & reserve_hot) != '0;

  // a request with a cell held back needs only the spare cell, a start and every other request need FREE_CELLS > R
  // near the reserve one start is accepted a cycle and takes the cycle from the requests without a held cell
  // with more than R + 7 cells free every start and grant of the cycle leaves the held cells in the pool
  // a started packet without a held cell waits for room, and the aborts and refusals go on meanwhile
  always_comb begin
    al_gnt = '0;
    al_abort = '0;
    st_gnt = '0;
    reserved_grant = (reserved_req != '0) && spare_valid;
    start_all = room_wide;
    start_accept = !start_all && (st_req != '0) && (reserved_grant ? room_after_grant : room);
    if (start_all) begin
      st_gnt = st_req;
    end else if (start_accept) begin
      st_gnt = start_pick;
    end
    if (reserved_grant) begin
      al_gnt = reserved_pick;
    end else if (start_accept) begin
      al_gnt = '0;
    end else if (reserved_req == '0) begin
      if (!room) begin
        al_abort = other_pick;
      end else if (spare_valid) begin
        al_gnt = (started_req != '0) ? started_pick : other_pick;
      end
    end
  end

  assign al_cell = spare_cell;
  assign grant_any = (al_gnt != '0);
  assign spare_load = (!spare_valid || grant_any) && any_free;
  assign abort_pick = al_abort & ~al_replace;

  // a begin and an end in one cycle hand a spare first cell back
  assign release_pick = pk_begin & pk_end;

  // cells of each packet in progress: its first cell in a register, the later ones in a bitmap
  logic [NUM_LINKS-1:0][NUM_CELLS-1:0] owned;
  logic [NUM_LINKS-1:0][CELL_W-1:0]    owned_c0;
  logic [NUM_LINKS-1:0][7:0]           owned_count;
  logic [NUM_CELLS-1:0]                spare_onehot;
  logic [NUM_LINKS-1:0]                owned_add;
  logic [NUM_LINKS-1:0]                owned_clear;
  logic [NUM_CELLS-1:0]                freed;
  logic [8:0]                          freed_count;
  logic [7:0]                          abort_cells;
  logic [CELL_W-1:0]                   abort_c0;
  logic [NUM_CELLS-1:0]                abort_map;

  assign spare_onehot = NUM_CELLS'(1) << spare_cell;
  assign clear_map = {NUM_CELLS{clear_valid}} & spare_onehot;
  assign owned_add = al_gnt & ~al_replace;
  // an aborted packet's cells go back in the cycle after the abort, so the bitmap does not wait on the decision
  logic [NUM_LINKS-1:0] abort_q;

  assign owned_clear = (pk_end & ~pk_begin) | abort_q;

  always_comb begin
    abort_c0 = '0;
    abort_map = '0;
    abort_cells = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      abort_c0 = abort_c0 | ({CELL_W{abort_q[i]}} & owned_c0[i]);
      abort_map = abort_map | ({NUM_CELLS{abort_q[i]}} & owned[i]);
      abort_cells = abort_cells | ({8{abort_pick[i]}} & owned_count[i]);
    end
  end

  // single frees of the cycle, added in two halves of three
  logic [1:0] free_low;
  logic [1:0] free_high;
  logic [1:0] release_low;
  logic [1:0] release_high;

  assign free_low = 2'(free_valid[0]) + 2'(free_valid[1]) + 2'(free_valid[2]);
  assign free_high = 2'(free_valid[3]) + 2'(free_valid[4]) + 2'(free_valid[5]);
  assign release_low = 2'(release_pick[0]) + 2'(release_pick[1]) + 2'(release_pick[2]);
  assign release_high = 2'(release_pick[3]) + 2'(release_pick[4]) + 2'(release_pick[5]);
  assign freed_count = 9'(3'(free_low) + 3'(free_high)) + 9'(3'(release_low) + 3'(release_high));

  // free ports, each decoded once into a group and a cell within the group
  localparam int FREE_PORTS = 2 * NUM_LINKS + 1;

  logic [FREE_PORTS-1:0]             port_valid;
  logic [FREE_PORTS-1:0][CELL_W-1:0] port_cell;
  logic [16*FREE_PORTS-1:0]          port_group;
  logic [16*FREE_PORTS-1:0]          port_low;

  always_comb begin
    for (int e = 0; e < NUM_LINKS; e++) begin
      port_valid[e] = free_valid[e];
      port_cell[e] = free_cell[e];
      port_valid[NUM_LINKS+e] = release_pick[e];
      port_cell[NUM_LINKS+e] = pk_c0[e];
    end
    port_valid[2*NUM_LINKS] = ab_valid;
    port_cell[2*NUM_LINKS] = abort_c0;
  end

  for (genvar p = 0; p < FREE_PORTS; p++) begin : g_port
    for (genvar k = 0; k < 16; k++) begin : g_code
      assign port_group[16*p+k] = port_valid[p] && (port_cell[p][7:4] == 4'(k));
      assign port_low[16*p+k] = (port_cell[p][3:0] == 4'(k));
    end
  end

  always_comb begin
    freed = abort_map;
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 16; b++) begin
        for (int p = 0; p < FREE_PORTS; p++) begin
          freed[16*g+b] = freed[16*g+b] || (port_group[16*p+g] && port_low[16*p+b]);
        end
      end
    end
    free_map_next = (free_map | freed) & ~clear_map;
  end

  // frees and aborts are counted one cycle late, grants at once, so FREE_CELLS never reads above the cells to be had
  // both sums are formed ahead and the grant only selects, because it comes last
  logic [8:0] free_count_kept;
  logic [8:0] free_count_taken;

  assign free_count_kept = free_count + freed_count_q + (ab_valid ? 9'(ab_cells) : 9'd0);
  assign free_count_taken = free_count_kept - 9'd1;
  assign free_count_next_value = grant_any ? free_count_taken : free_count_kept;

  always_comb begin
    for (int j = 0; j < 20; j++) begin
      free_above_next[j] = grant_any ? (free_count_kept > 9'(j + 1)) : (free_count_kept > 9'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q[1]) begin
      free_map <= '1;
      free_count <= 9'(NUM_CELLS);
      freed_count_q <= '0;
      reserve_hot <= 13'd1;
      free_above <= '1;
      spare_valid <= 1'b0;
      spare_cell <= '0;
      clear_valid <= 1'b0;
      started_above <= '0;
      other_above <= '0;
      start_above <= '0;
      source_q <= '0;
      held <= '0;
      start_taken <= '0;
    end else begin
      free_map <= free_map_next;
      free_count <= free_count_next_value;
      freed_count_q <= freed_count;
      reserve_hot <= 13'd1 << reserve_next;
      free_above <= free_above_next;
      clear_valid <= spare_load;
      if (spare_load) begin
        spare_valid <= 1'b1;
        spare_cell <= first_free;
      end else if (grant_any) begin
        spare_valid <= 1'b0;
      end
      if ((al_gnt & started_req) != '0) begin
        started_above <= above_of(reserved_grant ? reserved_pick : started_pick);
      end
      if (((al_gnt | al_abort) & other_req) != '0) begin
        other_above <= above_of(other_pick);
      end
      // the source is registered so that it lines up with the free that the scheduler registers
      source_q <= free_source;
      held <= reading & ((held & ~(al_gnt & started_req)) | reader_freed);
      start_taken <= ip_started & (start_taken | (al_gnt & started_req));
      if (start_accept) begin
        start_above <= above_of(start_pick);
      end
    end
  end

  // each bitmap loads only on a grant or a clear, through a clock gate of its own
  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_owned
    logic                 owned_clk;
    logic [NUM_CELLS-1:0] cells;

    bap_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (rst_q[2+i] || owned_add[i] || owned_clear[i]),
      .scan_en (scan_en),
      .gclk    (owned_clk)
    );

    always_ff @(posedge owned_clk) begin
      if (rst_q[2+i] || owned_clear[i]) begin
        cells <= '0;
      end else begin
        cells <= cells | spare_onehot;
      end
    end

    assign owned[i] = cells;

    always_ff @(posedge clk) begin
      if (rst_q[2+i]) begin
        owned_c0[i] <= '0;
        owned_count[i] <= '0;
      end else if (owned_clear[i]) begin
        owned_count[i] <= '0;
      end else begin
        if (pk_begin[i] && !pk_end[i]) begin
          owned_c0[i] <= pk_c0[i];
        end
        owned_count[i] <= owned_count[i] + 8'(pk_begin[i] && !pk_end[i]) + 8'(owned_add[i]);
      end
    end
  end

  // events to the queue manager
  always_ff @(posedge clk) begin
    if (rst_q[0]) begin
      al_event <= 1'b0;
      al_event_link <= '0;
      abort_q <= '0;
      ab_valid <= 1'b0;
      ab_link <= '0;
      ab_cells <= '0;
    end else begin
      al_event <= (owned_add != '0);
      al_event_link <= link_index(al_gnt);
      abort_q <= abort_pick;
      ab_valid <= (abort_pick != '0);
      ab_link <= link_index(abort_pick);
      ab_cells <= abort_cells;
    end
  end

  assign free_cells = free_count;

endmodule
