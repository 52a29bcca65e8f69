module bap_lookup
  import bap_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [NUM_LINKS-1:0]            lk_req,
  input  logic [NUM_LINKS-1:0][RID_W-1:0] lk_rid,
  input  logic [NUM_LINKS-1:0][7:0]       lk_set,
  input  logic [NUM_LINKS-1:0][CHAN_W-1:0] lk_chan,
  input  logic [NUM_LINKS-1:0][CELL_W-1:0] lk_c0,
  input  logic [NUM_LINKS-1:0][BANK_W-1:0] lk_b0,
  input  logic [NUM_LINKS-1:0]            lk_c0_valid,
  output logic [NUM_LINKS-1:0]            lk_gnt,

  input  logic [9:0]                      own_addr,

  output logic                            lr_valid,
  output logic [LINK_W-1:0]               lr_link,
  output logic                            lr_hit,
  output logic [QID_W-1:0]                lr_queue,
  output logic [LINK_W-1:0]               lr_nexthop,
  output logic [LINK_W-1:0]               lr_alt,
  output logic                            lr_alt_valid,
  output logic [RID_W-1:0]                lr_rid,
  output logic [CELL_W-1:0]               lr_c0,
  output logic [BANK_W-1:0]               lr_b0,
  output logic                            lr_c0_valid,

  input  logic                            reg_valid,
  input  logic                            reg_write,
  input  logic [15:2]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ready,
  output logic [31:0]                     reg_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WRITE,
    ACCESS_RETURN
  } access_state_t;

  // table clear after reset
  logic       clear_done;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done <= 1'b0;
      clear_row <= '0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clear_done <= 1'b1;
      end
    end
  end

  // register bus decode
  logic status_hit;
  logic route_hit;
  logic map_hit;

  assign status_hit = reg_addr == 14'h000C;
  assign route_hit = reg_addr[15:11] == 5'b00010;
  assign map_hit = reg_addr[15:11] == 5'b00100;

  // pending table access
  logic          pend_valid;
  logic          pend_write;
  logic          pend_map;
  logic [7:0]    pend_row;
  logic          pend_half;
  logic [31:0]   pend_wdata;
  access_state_t access_state;
  logic          access_read;
  logic          access_write;

  assign access_read = pend_valid && clear_done && access_state == ACCESS_IDLE;
  assign access_write = access_state == ACCESS_WRITE;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_write <= 1'b0;
      pend_map <= 1'b0;
      pend_row <= '0;
      pend_half <= 1'b0;
      pend_wdata <= '0;
    end else if (reg_valid && (route_hit || map_hit)) begin
      pend_valid <= 1'b1;
      pend_write <= reg_write;
      pend_map <= map_hit;
      pend_row <= reg_addr[10:3];
      pend_half <= reg_addr[2];
      pend_wdata <= reg_wdata;
    end else if (access_write || access_state == ACCESS_RETURN) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_read && pend_write) begin
            access_state <= ACCESS_WRITE;
          end else if (access_read) begin
            access_state <= ACCESS_RETURN;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // round robin over the ingress requests
  logic [NUM_LINKS-1:0] priority_mask;
  logic [NUM_LINKS-1:0] masked_req;
  logic [NUM_LINKS-1:0] pick_from;
  logic [NUM_LINKS-1:0] grant;
  logic                 grant_allowed;
  logic [LINK_W-1:0]    grant_link;

  assign grant_allowed = clear_done && !access_read && !access_write;
  assign masked_req = lk_req & priority_mask;
  assign pick_from = (masked_req != '0) ? masked_req : lk_req;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      grant[link] = grant_allowed && pick_from[link] && !below;
      below = below || pick_from[link];
    end
  end

  assign lk_gnt = grant;

  always_comb begin
    grant_link = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (grant[link]) begin
        grant_link = LINK_W'(link);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // table addresses of the granted request, selected by the grant itself
  // the ingress hashes the routing ID into its set ahead
  logic [CHAN_W-1:0] grant_chan;
  logic [7:0]        route_set;

  always_comb begin
    route_set = '0;
    grant_chan = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      route_set = route_set | ({8{grant[link]}} & lk_set[link]);
      grant_chan = grant_chan | ({CHAN_W{grant[link]}} & lk_chan[link]);
    end
  end


  // table ports
  logic        route_enable;
  logic        route_write;
  logic [7:0]  route_address;
  logic [63:0] route_write_data;
  logic [63:0] route_read_data;
  logic        map_enable;
  logic        map_write;
  logic [7:0]  map_address;
  logic [63:0] map_write_data;
  logic [63:0] map_read_data;
  logic        lookup_start;
  logic [63:0] merge_base;
  logic [63:0] merged_word;

  assign lookup_start = grant != '0;

  // the write cycle of a table access merges the word read in the cycle before
  assign merge_base = pend_map ? map_read_data : route_read_data;
  assign merged_word = pend_half ? {pend_wdata, merge_base[31:0]} : {merge_base[63:32], pend_wdata};

  always_comb begin
    route_enable = 1'b0;
    route_write = 1'b0;
    route_address = route_set;
    route_write_data = '0;
    map_enable = 1'b0;
    map_write = 1'b0;
    map_address = {grant_link, grant_chan};
    map_write_data = '0;
    if (!clear_done) begin
      route_enable = 1'b1;
      route_write = 1'b1;
      route_address = clear_row;
      map_enable = 1'b1;
      map_write = 1'b1;
      map_address = clear_row;
    end else if (access_read || access_write) begin
      route_enable = !pend_map;
      route_write = access_write;
      route_address = pend_row;
      route_write_data = merged_word;
      map_enable = pend_map;
      map_write = access_write;
      map_address = pend_row;
      map_write_data = merged_word;
    end else if (lookup_start) begin
      route_enable = 1'b1;
      map_enable = 1'b1;
    end
  end

  bap_sram_table u_route (
    .clk        (clk),
    .enable     (route_enable),
    .write      (route_write),
    .address    (route_address),
    .write_data (route_write_data),
    .read_data  (route_read_data)
  );

  bap_sram_table u_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write),
    .address    (map_address),
    .write_data (map_write_data),
    .read_data  (map_read_data)
  );

  // request whose tables are being read
  // An ingress holds its request fields until the cycle after its grant, so they
  // are selected there by the registered grant instead of on the grant path.
  logic                 read_valid;
  logic [NUM_LINKS-1:0] read_grant;
  logic [LINK_W-1:0]    read_link;
  logic [RID_W-1:0]     read_rid;
  logic [CELL_W-1:0]    read_c0;
  logic [BANK_W-1:0]    read_b0;
  logic                 read_c0_valid;
  logic                 read_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_grant <= '0;
    end else begin
      read_valid <= lookup_start;
      read_grant <= grant;
    end
  end

  always_comb begin
    read_link = '0;
    read_rid = '0;
    read_c0 = '0;
    read_b0 = '0;
    read_c0_valid = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      read_link = read_link | ({LINK_W{read_grant[link]}} & LINK_W'(link));
      read_rid = read_rid | ({RID_W{read_grant[link]}} & lk_rid[link]);
      read_c0 = read_c0 | ({CELL_W{read_grant[link]}} & lk_c0[link]);
      read_b0 = read_b0 | ({BANK_W{read_grant[link]}} & lk_b0[link]);
      read_c0_valid = read_c0_valid || (read_grant[link] && lk_c0_valid[link]);
    end
  end

  assign read_own = read_rid[19:10] == own_addr;

  // way compare
  logic [31:0] way0;
  logic [31:0] way1;
  logic        way0_hit;
  logic        way1_hit;

  assign way0 = route_read_data[31:0];
  assign way1 = route_read_data[63:32];
  assign way0_hit = way0[31] && way0[30:11] == read_rid;
  assign way1_hit = way1[31] && way1[30:11] == read_rid;

  // map entry of each candidate next hop, chosen beside the compare
  logic [6:0] map_way0;
  logic [6:0] map_way1;
  logic [6:0] map_local;

  always_comb begin
    map_way0 = '0;
    map_way1 = '0;
    for (int hop = 0; hop < NUM_LINKS; hop++) begin
      if (way0[10:8] == LINK_W'(hop)) begin
        map_way0 = map_read_data[7*hop +: 7];
      end
      if (way1[10:8] == LINK_W'(hop)) begin
        map_way1 = map_read_data[7*hop +: 7];
      end
    end
  end

  assign map_local = map_read_data[7*5 +: 7];

  // result
  logic              result_hit;
  logic [QID_W-1:0]  result_queue;
  logic [LINK_W-1:0] result_nexthop;
  logic [LINK_W-1:0] result_alt;
  logic              result_alt_valid;

  always_comb begin
    result_hit = 1'b0;
    result_queue = '0;
    result_nexthop = '0;
    result_alt = '0;
    result_alt_valid = 1'b0;
    if (read_own) begin
      result_hit = map_local[6];
      result_queue = map_local[5:0];
      result_nexthop = 3'd5;
    end else if (way0_hit) begin
      result_hit = map_way0[6];
      result_queue = map_way0[5:0];
      result_nexthop = way0[10:8];
      result_alt = way0[7:5];
      result_alt_valid = way0[4];
    end else if (way1_hit) begin
      result_hit = map_way1[6];
      result_queue = map_way1[5:0];
      result_nexthop = way1[10:8];
      result_alt = way1[7:5];
      result_alt_valid = way1[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
      lr_link <= '0;
      lr_hit <= 1'b0;
      lr_queue <= '0;
      lr_nexthop <= '0;
      lr_alt <= '0;
      lr_alt_valid <= 1'b0;
      lr_rid <= '0;
      lr_c0 <= '0;
      lr_b0 <= '0;
      lr_c0_valid <= 1'b0;
    end else begin
      lr_valid <= read_valid;
      if (read_valid) begin
        lr_link <= read_link;
        lr_hit <= result_hit;
        lr_queue <= result_queue;
        lr_nexthop <= result_nexthop;
        lr_alt <= result_alt;
        lr_alt_valid <= result_alt_valid;
        lr_rid <= read_rid;
        lr_c0 <= read_c0;
        lr_b0 <= read_b0;
        lr_c0_valid <= read_c0_valid;
      end
    end
  end

  // register answers
  logic [63:0] return_word;

  assign return_word = pend_map ? map_read_data : route_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
      if (reg_valid && status_hit) begin
        reg_ready <= 1'b1;
        reg_rdata <= {31'b0, clear_done};
      end else if (access_write) begin
        reg_ready <= 1'b1;
      end else if (access_state == ACCESS_RETURN) begin
        reg_ready <= 1'b1;
        reg_rdata <= pend_half ? return_word[63:32] : return_word[31:0];
      end
    end
  end

endmodule
