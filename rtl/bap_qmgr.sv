module bap_qmgr
  import bap_pkg::*;
#(
  parameter int NUM_QUEUES = 32
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  lr_valid,
  input  logic [LINK_W-1:0]                     lr_link,
  input  logic                                  lr_hit,
  input  logic [QID_W-1:0]                      lr_queue,
  input  logic [LINK_W-1:0]                     lr_nexthop,
  input  logic [LINK_W-1:0]                     lr_alt,
  input  logic                                  lr_alt_valid,
  input  logic [RID_W-1:0]                      lr_rid,
  input  logic [CELL_W-1:0]                     lr_c0,
  input  logic [BANK_W-1:0]                     lr_b0,
  input  logic                                  lr_c0_valid,
  output logic [NUM_LINKS-1:0]                  adm_valid,
  output logic                                  adm_accept,
  output logic [DESC_W-1:0]                     adm_desc,

  input  logic [NUM_LINKS-1:0]                  ev_ctrl,
  input  logic [NUM_LINKS-1:0]                  ev_malformed,
  input  logic [NUM_LINKS-1:0]                  fb_valid,
  input  logic [NUM_LINKS-1:0][CHAN_W-1:0]      fb_chan,
  input  logic [NUM_LINKS-1:0][CREDIT_W-1:0]    fb_cells,
  input  logic [NUM_LINKS-1:0]                  rlf_down,
  input  logic [NUM_LINKS-1:0]                  rlf_up,

  input  logic [8:0]                            free_cells,
  input  logic                                  al_event,
  input  logic [LINK_W-1:0]                     al_event_link,
  input  logic                                  ab_valid,
  input  logic [LINK_W-1:0]                     ab_link,
  input  logic [7:0]                            ab_cells,

  output logic [9:0]                            own_addr,
  output logic                                  irq,

  output logic [NUM_QUEUES-1:0]                 qe_valid,
  output logic [NUM_QUEUES-1:0]                 qe_remap,
  output logic [NUM_QUEUES-1:0][LINK_W-1:0]     qe_link,
  output logic [NUM_LINKS-1:0]                  qe_wait,
  input  logic [NUM_LINKS-1:0]                  dq_req,
  input  logic [NUM_LINKS-1:0][QID_W-1:0]       dq_queue,
  input  logic [NUM_LINKS-1:0]                  push_ok,
  output logic                                  dr_valid,
  output logic [LINK_W-1:0]                     dr_link,
  output logic                                  dr_accept,
  output logic                                  dr_push,
  output logic [DESC_W-1:0]                     dr_desc,
  output logic [CELL_W-1:0]                     dr_c0,
  output logic [BANK_W-1:0]                     dr_b0,
  output logic [RID_W-1:0]                      dr_rid,
  output logic [LINK_W-1:0]                     dr_ilink,
  output logic [CHAN_W-1:0]                     dr_chan,
  output logic [QID_W-1:0]                      dr_queue,
  output logic                                  dr_drain,
  output logic                                  dr_silent,
  output logic [NUM_DESC-1:0]                   desc_aborted,
  output logic [2:0][31:0]                      cr_nonzero,
  output logic [2:0][31:0]                      cr_multiple,
  input  logic [NUM_LINKS-1:0]                  sp_valid,
  input  logic [NUM_LINKS-1:0][CHAN_W-1:0]      sp_chan,
  input  logic [NUM_LINKS-1:0]                  df_valid,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]      df_desc,
  input  logic [NUM_LINKS-1:0]                  df_silent,
  input  logic [NUM_LINKS-1:0]                  cf_valid,
  input  logic [NUM_LINKS-1:0][QID_W-1:0]       cf_queue,
  input  logic [NUM_LINKS-1:0][NUM_QUEUES-1:0]  busy,
  output logic [NUM_LINKS-1:0]                  link_down,
  input  logic [NUM_LINKS-1:0]                  gb_req,
  input  logic [NUM_LINKS-1:0][QID_W-1:0]       gb_queue,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]      gb_desc,
  output logic [NUM_LINKS-1:0]                  gb_ack,
  input  logic [NUM_LINKS-1:0]                  gb_pending,
  input  logic [NUM_LINKS-1:0]                  rf_valid,
  input  logic [NUM_LINKS-1:0][CHAN_W-1:0]      rf_chan,

  output logic [1:0]                            fb_start,
  output logic [8:0]                            fb_share,
  output logic [CHAN_W-1:0]                     fb_channel,
  output logic [1:0][31:0]                      fb_mask,

  input  logic                                  reg_valid,
  input  logic                                  reg_write,
  input  logic [15:2]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ready,
  output logic [31:0]                           reg_rdata
);

  localparam int NQ = NUM_QUEUES;


  function automatic logic [15:0] count_step(
    input logic [15:0] value,
    input logic        hit,
    input logic        clear
  );
    if (clear) begin
      count_step = {15'b0, hit};
    end else if (hit && value != 16'hFFFF) begin
      count_step = value + 16'd1;
    end else begin
      count_step = value;
    end
  endfunction

  function automatic logic [15:0] count_add(
    input logic [15:0] value,
    input logic [2:0]  events,
    input logic        clear
  );
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(events);
    if (clear) begin
      count_add = 16'(events);
    end else if (sum[16]) begin
      count_add = 16'hFFFF;
    end else begin
      count_add = sum[15:0];
    end
  endfunction

  function automatic logic [2:0] count6(input logic [NUM_LINKS-1:0] bits);
    count6 = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      count6 = count6 + 3'(bits[i]);
    end
  endfunction

  function automatic logic child_link(input logic [LINK_W-1:0] link);
    child_link = (link >= 3'd2) && (link <= 3'd4);
  endfunction

  // reset copies, one for each group of registers
  // Each copy is kept apart, because synthesis would otherwise merge equal
  // registers across the design into one flop that drives every reset.
  logic rst_config;
  logic rst_desc;
  logic rst_queue;
  logic rst_head;

  (* keep *) always_ff @(posedge clk) begin
    rst_config <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_desc <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_queue <= rst;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_head <= rst;
  end

  // register bus capture
  logic        bus_valid;
  logic        bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_window;

  always_comb begin
    bus_window = 1'b0;
    if (reg_addr[15:8] == 8'h00 && reg_addr[7:2] != 6'h0C) begin
      bus_window = 1'b1;
    end
    if (reg_addr[15:10] != 6'h00 && reg_addr[15:12] == 4'h0 && reg_addr[11:10] != 2'b11) begin
      bus_window = 1'b1;
    end
  end

  // read group, decoded as the access arrives
  logic group_scalar;
  logic group_free_cells;
  logic group_cfg;
  logic group_stat;
  logic group_credit;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      group_scalar <= 1'b0;
      group_free_cells <= 1'b0;
      group_cfg <= 1'b0;
      group_stat <= 1'b0;
      group_credit <= 1'b0;
    end else begin
      group_scalar <= reg_valid && !reg_write && reg_addr[15:8] == 8'h00 && reg_addr[7:2] != 6'h0A && reg_addr[7:2] != 6'h0C;
      group_free_cells <= reg_valid && !reg_write && reg_addr[15:2] == 14'h000A;
      group_cfg <= reg_valid && !reg_write && reg_addr[15:8] == 8'h04;
      group_stat <= reg_valid && !reg_write && reg_addr[15:8] == 8'h06;
      group_credit <= reg_valid && !reg_write && reg_addr[15:9] == 7'h04 && reg_addr[8:7] != 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_config) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_valid <= reg_valid && bus_window;
      if (reg_valid) begin
        bus_write <= reg_write;
        bus_addr <= reg_addr;
        bus_wdata <= reg_wdata;
      end
    end
  end

  logic bus_store;
  assign bus_store = bus_valid && bus_write;

  // table and counter selects
  // They are decoded as the access arrives, so the read multiplexers and the
  // write enables of the tables start from registered selects.
  logic [NQ-1:0]                 select_queue;
  logic [2:0]                    select_credit_link;
  logic [31:0]                   select_credit_chan;
  logic [5*NUM_LINKS-1:0]        select_counter;
  logic [NUM_LINKS-1:0]          select_drain;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      select_queue <= '0;
      select_credit_link <= '0;
      select_credit_chan <= '0;
      select_counter <= '0;
      select_drain <= '0;
    end else if (reg_valid) begin
      for (int q = 0; q < NQ; q++) begin
        select_queue[q] <= reg_addr[7:2] == 6'(q);
      end
      for (int j = 0; j < 3; j++) begin
        select_credit_link[j] <= reg_addr[8:7] == 2'(j);
      end
      for (int c = 0; c < 32; c++) begin
        select_credit_chan[c] <= reg_addr[6:2] == 5'(c);
      end
      for (int g = 0; g < 5; g++) begin
        for (int k = 0; k < NUM_LINKS; k++) begin
          select_counter[NUM_LINKS * g + k] <= reg_addr[7:2] == 6'(8 * (g + 3) + k);
        end
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        select_drain[k] <= reg_addr[7:2] == 6'(8'h10 + k);
      end
    end
  end

  // word address groups
  logic       wr_own;
  logic       wr_link_up;
  logic       wr_reserve;
  logic       wr_fb_period;
  logic       wr_fb_channel;
  logic       wr_fb_mask0;
  logic       wr_fb_mask1;
  logic       wr_irq_status;
  logic       wr_irq_enable;
  logic       wr_discard;
  logic       wr_counter;
  logic       wr_queue_cfg;

  always_comb begin
    wr_own = bus_store && bus_addr == 14'h0001;
    wr_link_up = bus_store && bus_addr == 14'h0002;
    wr_reserve = bus_store && bus_addr == 14'h0003;
    wr_fb_period = bus_store && bus_addr == 14'h0004;
    wr_fb_channel = bus_store && bus_addr == 14'h0005;
    wr_fb_mask0 = bus_store && bus_addr == 14'h0006;
    wr_fb_mask1 = bus_store && bus_addr == 14'h0007;
    wr_irq_status = bus_store && bus_addr == 14'h0008;
    wr_irq_enable = bus_store && bus_addr == 14'h0009;
    wr_discard = bus_store && bus_addr == 14'h000D;
    wr_counter = bus_store && bus_addr[13:6] == 8'h00;
    wr_queue_cfg = bus_store && bus_addr[13:7] == 7'h02 && bus_addr[6] == 1'b0 && 32'(bus_addr[5:0]) < NQ;
  end

  // configuration
  logic [8:0]                    reserve;
  logic [1:0][31:0]              fb_mask_reg;
  logic [15:0]                   fb_period;
  logic [5:0]                    irq_enable_low;
  logic [5:0]                    irq_enable_high;
  logic [NQ-1:0][LINK_W-1:0]     cfg_egress;
  logic [NQ-1:0][CHAN_W-1:0]     cfg_chan;
  logic [NQ-1:0][CHAN_W-1:0]     cfg_alt_chan;
  logic [NQ-1:0][8:0]            cfg_limit;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      own_addr <= '0;
      reserve <= 9'd16;
      fb_period <= '0;
      fb_channel <= '0;
      fb_mask_reg <= '0;
      irq_enable_low <= '0;
      irq_enable_high <= '0;
      cfg_egress <= '0;
      cfg_chan <= '0;
      cfg_alt_chan <= '0;
      for (int q = 0; q < NQ; q++) begin
        cfg_limit[q] <= 9'd256;
      end
    end else begin
      if (wr_own) begin
        own_addr <= bus_wdata[9:0];
      end
      if (wr_reserve) begin
        reserve <= bus_wdata[8:0];
      end
      if (wr_fb_period) begin
        fb_period <= bus_wdata[15:0];
      end
      if (wr_fb_channel) begin
        fb_channel <= bus_wdata[4:0];
      end
      if (wr_fb_mask0) begin
        fb_mask_reg[0] <= bus_wdata;
      end
      if (wr_fb_mask1) begin
        fb_mask_reg[1] <= bus_wdata;
      end
      if (wr_irq_enable) begin
        irq_enable_low <= bus_wdata[5:0];
        irq_enable_high <= bus_wdata[13:8];
      end
      for (int q = 0; q < NQ; q++) begin
        if (wr_queue_cfg && select_queue[q]) begin
          cfg_egress[q] <= bus_wdata[2:0];
          cfg_chan[q] <= bus_wdata[7:3];
          cfg_alt_chan[q] <= bus_wdata[12:8];
          cfg_limit[q] <= bus_wdata[24:16];
        end
      end
    end
  end

  // link state
  logic [5:0] link_up;
  logic [5:0] link_before;
  logic [5:0] link_went_down;
  logic [5:0] link_came_up;
  logic [7:0] link_live;
  logic [7:0] link_down_event;
  logic [7:0] link_up_event;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      link_up <= 6'h3F;
      link_before <= 6'h3F;
      link_down <= '0;
    end else begin
      link_before <= link_up;
      link_down <= ~link_up;
      if (wr_link_up) begin
        link_up <= bus_wdata[5:0];
      end else begin
        link_up <= (link_up & ~(rlf_down & 6'b000011)) | (rlf_up & ~rlf_down & 6'b000011);
      end
    end
  end

  assign link_went_down = link_before & ~link_up;
  assign link_came_up = ~link_before & link_up;
  assign link_live = {2'b00, link_up};
  assign link_down_event = {2'b00, link_went_down};
  assign link_up_event = {2'b00, link_came_up};

  // descriptor free list, with one descriptor held ready for admission
  logic [NUM_DESC-1:0] desc_free;
  logic [NUM_DESC-1:0] desc_free_next;
  logic                spare_valid;
  logic [DESC_W-1:0]   spare_desc;
  logic [7:0]          free_desc_count;
  logic [NUM_DESC-1:0] desc_lowest;
  logic [DESC_W-1:0]   desc_lowest_index;
  logic                desc_any;
  logic                spare_take;
  logic                spare_valid_next;
  logic                spare_load;
  logic [2:0]          desc_released;
  logic [2:0]          released_count;

  // lowest free descriptor, searched as a tree of pairs
  // The search runs on the next free list and its result is registered, so the
  // spare load and the free list take a registered index.
  logic              found_any;
  logic [DESC_W-1:0] found_index;

  always_comb begin
    logic [NUM_DESC-1:0]             found;
    logic [NUM_DESC-1:0][DESC_W-1:0] index;
    found = desc_free_next;
    index = '0;
    for (int level = 0; level < DESC_W; level++) begin
      for (int i = 0; i < (NUM_DESC >> (level + 1)); i++) begin
        logic              low_found;
        logic [DESC_W-1:0] low_index;
        logic [DESC_W-1:0] high_index;
        low_found = found[2 * i];
        low_index = index[2 * i];
        high_index = index[2 * i + 1] | DESC_W'(1 << level);
        found[i] = low_found | found[2 * i + 1];
        index[i] = low_found ? low_index : high_index;
      end
    end
    found_any = found[0];
    found_index = index[0];
  end

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      desc_any <= NQ < NUM_DESC;
      desc_lowest_index <= DESC_W'(NQ);
    end else begin
      desc_any <= found_any;
      desc_lowest_index <= found_index;
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DESC; d++) begin
      desc_lowest[d] = desc_any && desc_lowest_index == DESC_W'(d);
    end
  end

  assign spare_load = (!spare_valid || spare_take) && desc_any;
  assign spare_valid_next = spare_load || (spare_valid && !spare_take);

  always_comb begin
    desc_free_next = desc_free;
    if (spare_load) begin
      desc_free_next = desc_free_next & ~desc_lowest;
    end
    desc_released = '0;
    for (int e = 0; e < NUM_LINKS; e++) begin
      if (df_valid[e]) begin
        desc_free_next[df_desc[e]] = 1'b1;
        desc_released = desc_released + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      for (int d = 0; d < NUM_DESC; d++) begin
        desc_free[d] <= (d >= NQ);
      end
      spare_valid <= 1'b0;
      spare_desc <= '0;
      free_desc_count <= 8'(NUM_DESC - NQ);
      released_count <= '0;
    end else begin
      desc_free <= desc_free_next;
      if (spare_load) begin
        spare_valid <= 1'b1;
        spare_desc <= desc_lowest_index;
      end else if (spare_take) begin
        spare_valid <= 1'b0;
      end
      released_count <= desc_released;
      free_desc_count <= spare_take ? free_desc_count + 8'(released_count) - 8'd1 : free_desc_count + 8'(released_count);
    end
  end

  // queue state
  logic [NQ-1:0][DESC_W-1:0]   head_desc;
  logic [NQ-1:0][DESC_W-1:0]   tail_desc;
  logic [NQ-1:0][6:0]          packets;
  logic [NQ-1:0][8:0]          cells;
  logic [NQ-1:0]               under_limit;
  logic [NQ-1:0]               head_valid;
  logic [NQ-1:0][CELL_W-1:0]   head_c0;
  logic [NQ-1:0][BANK_W-1:0]   head_b0;
  logic [NQ-1:0][RID_W-1:0]    head_rid;
  logic [NQ-1:0][LINK_W-1:0]   head_alt;
  logic [NQ-1:0]               head_alt_valid;
  logic [NQ-1:0][LINK_W-1:0]   head_ilink;
  logic [NQ-1:0][DESC_W-1:0]   head_next;
  logic [NQ-1:0]               remapped;
  logic [NQ-1:0]               returning;
  logic [NQ-1:0][6:0]          return_left;
  logic [NQ-1:0][6:0]          drain_left;
  logic [NQ-1:0]               qe_silent;
  logic [NQ-1:0]               fill_late;

  // head target of each queue
  logic [NQ-1:0]               kind_alt;
  logic [NQ-1:0]               kind_hold;
  logic [NQ-1:0]               kind_discard;
  logic [NQ-1:0][LINK_W-1:0]   target_link;
  logic [NQ-1:0]               credit_target;
  logic [NQ-1:0]               credit_ok;
  logic [NQ-1:0]               ready;
  logic [NQ-1:0]               return_wait;
  logic [NQ-1:0]               usable;
  logic [NQ-1:0]               busy_elsewhere;

  function automatic logic credit_at(
    input logic [2:0][31:0]    nonzero,
    input logic [LINK_W-1:0]   link,
    input logic [CHAN_W-1:0]   chan
  );
    logic [2:0] chan_credit;
    // the channel selects first, so the link decode drives one select and not 32
    chan_credit[0] = nonzero[0][chan];
    chan_credit[1] = nonzero[1][chan];
    chan_credit[2] = nonzero[2][chan];
    case (link)
      3'd2: credit_at = chan_credit[0];
      3'd3: credit_at = chan_credit[1];
      3'd4: credit_at = chan_credit[2];
      default: credit_at = 1'b1;
    endcase
  endfunction

  // one credit lookup a queue, aimed by the remap flag
  // A remapped queue that cannot use its alternate either holds its head, which
  // reads no credit, or discards it, which needs none, so the alternate's credit
  // serves every remapped queue and the egress credit every other.
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic              alt_usable;
      logic              egress_usable;
      logic [LINK_W-1:0] credit_link;
      logic [CHAN_W-1:0] credit_chan;
      alt_usable = head_alt_valid[q] && link_live[head_alt[q]];
      egress_usable = link_live[cfg_egress[q]];
      kind_alt[q] = remapped[q] && alt_usable;
      kind_hold[q] = remapped[q] && !alt_usable && egress_usable;
      kind_discard[q] = remapped[q] && !alt_usable && !egress_usable;
      target_link[q] = kind_alt[q] ? head_alt[q] : cfg_egress[q];
      credit_link = remapped[q] ? head_alt[q] : cfg_egress[q];
      credit_chan = remapped[q] ? cfg_alt_chan[q] : cfg_chan[q];
      credit_target[q] = credit_at(cr_nonzero, credit_link, credit_chan);
      credit_ok[q] = kind_discard[q] || credit_target[q];
      usable[q] = remapped[q] || egress_usable;
    end
  end

  // busy queues: a packet of the queue is held by a scheduler
  logic              last_pop_valid;
  logic [QID_W-1:0]  last_pop_queue;
  logic [LINK_W-1:0] last_pop_link;
  logic [NQ-1:0]     queue_busy;

  logic [NUM_LINKS*NQ-1:0] busy_flat;

  assign busy_flat = busy;

  // busy away from either target, selected by the link state as the credit is
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic last_busy;
      logic off_egress;
      logic off_alt;
      last_busy = last_pop_valid && last_pop_queue == QID_W'(q);
      queue_busy[q] = last_busy;
      off_egress = last_busy && last_pop_link != cfg_egress[q];
      off_alt = last_busy && last_pop_link != head_alt[q];
      for (int e = 0; e < NUM_LINKS; e++) begin
        queue_busy[q] = queue_busy[q] | busy_flat[NQ * e + q];
        off_egress = off_egress | (busy_flat[NQ * e + q] && cfg_egress[q] != LINK_W'(e));
        off_alt = off_alt | (busy_flat[NQ * e + q] && head_alt[q] != LINK_W'(e));
      end
      busy_elsewhere[q] = kind_alt[q] ? off_alt : off_egress;
    end
  end

  // a queue starts nothing on another link while a packet of it is unfinished
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      ready[q] = head_valid[q] && credit_ok[q] && !kind_hold[q] && usable[q] && !return_wait[q] && !busy_elsewhere[q];
    end
  end

  // queues that could take an arriving packet straight to their scheduler, prepared a cycle ahead
  logic [7:0]    push_ready;
  logic [NQ-1:0] normal_ready;
  logic [NQ-1:0] push_able;

  assign push_ready = {2'b00, push_ok};

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      normal_ready[q] = !remapped[q] && link_live[cfg_egress[q]] && credit_target[q];
    end
  end

  // lookup result, registered here so admission starts from local flops
  logic              lq_valid;
  logic [LINK_W-1:0] lq_link;
  logic [QID_W-1:0]  lq_queue;
  logic [LINK_W-1:0] lq_nexthop;
  logic [LINK_W-1:0] lq_alt;
  logic              lq_alt_valid;
  logic [RID_W-1:0]  lq_rid;
  logic [CELL_W-1:0] lq_c0;
  logic [BANK_W-1:0] lq_b0;
  logic              lq_c0_valid;
  logic [NQ-1:0]     lq_select;
  logic              lq_range;

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      lq_select <= '0;
      lq_range <= 1'b0;
      lq_valid <= 1'b0;
      lq_link <= '0;
      lq_queue <= '0;
      lq_nexthop <= '0;
      lq_alt <= '0;
      lq_alt_valid <= 1'b0;
      lq_rid <= '0;
      lq_c0 <= '0;
      lq_b0 <= '0;
      lq_c0_valid <= 1'b0;
    end else begin
      lq_valid <= lr_valid;
      lq_link <= lr_link;
      lq_queue <= lr_queue;
      lq_nexthop <= lr_nexthop;
      lq_alt <= lr_alt;
      lq_alt_valid <= lr_alt_valid;
      lq_rid <= lr_rid;
      lq_c0 <= lr_c0;
      lq_b0 <= lr_b0;
      lq_c0_valid <= lr_c0_valid;
      lq_range <= lr_hit && 32'(lr_queue) < NQ;
      for (int q = 0; q < NQ; q++) begin
        lq_select[q] <= lr_queue == QID_W'(q);
      end
    end
  end

  // admission
  // The admission and the push reach most registers of the unit, so both are
  // decided a cycle ahead, from the lookup result and the next state of the
  // queue, the free list and the dequeue pick, and leave registers.
  logic [NQ-1:0]       in_select;
  logic                in_range;
  logic [DESC_W-1:0]   in_tail;
  logic [LINK_W-1:0]   in_egress;
  logic [CHAN_W-1:0]   in_chan;
  logic [NQ-1:0]       limit_base;
  logic [NQ-1:0]       limit_more;
  logic [NQ-1:0]       under_limit_next;
  logic [NQ-1:0]       push_able_next;
  logic                admit;
  logic                admit_next;
  logic [NQ-1:0]       admit_queue;
  logic                push;
  logic                drop_miss;
  logic                drop_admit;

  always_comb begin
    in_range = lq_range;
    in_tail = '0;
    in_egress = '0;
    in_chan = '0;
    for (int q = 0; q < NQ; q++) begin
      in_select[q] = lq_select[q];
      in_tail = in_tail | ({DESC_W{in_select[q]}} & tail_desc[q]);
      in_egress = in_egress | ({LINK_W{in_select[q]}} & cfg_egress[q]);
      in_chan = in_chan | ({CHAN_W{in_select[q]}} & cfg_chan[q]);
    end
    drop_miss = lq_valid && !in_range;
    drop_admit = lq_valid && in_range && !admit;
  end

  assign spare_take = admit;

  // packets given back by the scheduler of a failed link, one a cycle, in place of a dequeue answer
  // A given-back packet becomes the head of its queue again. Its fields are
  // read back from its descriptor, and its next descriptor is the head that it
  // goes in front of, so packets that went on meanwhile are skipped.
  logic [NUM_LINKS-1:0] gb_open;
  logic [NUM_LINKS-1:0] gb_pick;
  logic                 gb_any;
  logic [QID_W-1:0]     gb_pick_queue;
  logic [DESC_W-1:0]    gb_pick_desc;
  logic                 gb_run;
  logic [DESC_W-1:0]    gb_run_desc;
  logic [QID_W-1:0]     gb_run_queue;
  logic [NQ-1:0]        gb_run_select;
  logic [DESC_W-1:0]    gb_run_next;
  logic                 refill_give;
  logic [DESC_W-1:0]    refill_next;

  always_comb begin
    gb_open = gb_req & ~gb_ack;
    gb_any = gb_open != '0;
    gb_pick_queue = '0;
    gb_pick_desc = '0;
    for (int e = 0; e < NUM_LINKS; e++) begin
      gb_pick[e] = gb_open[e];
      for (int f = 0; f < e; f++) begin
        gb_pick[e] = gb_pick[e] && !gb_open[f];
      end
      if (gb_pick[e]) begin
        gb_pick_queue = gb_pick_queue | gb_queue[e];
        gb_pick_desc = gb_pick_desc | gb_desc[e];
      end
    end
    gb_run_next = '0;
    for (int q = 0; q < NQ; q++) begin
      gb_run_next = gb_run_next | ({DESC_W{gb_run_select[q]}} & head_desc[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      gb_ack <= '0;
      gb_run <= 1'b0;
      gb_run_desc <= '0;
      gb_run_queue <= '0;
      gb_run_select <= '0;
    end else begin
      gb_ack <= gb_pick;
      gb_run <= gb_any;
      gb_run_desc <= gb_pick_desc;
      gb_run_queue <= gb_pick_queue;
      for (int q = 0; q < NQ; q++) begin
        gb_run_select[q] <= gb_any && gb_pick_queue == QID_W'(q);
      end
    end
  end

  // dequeue requests, one answered a cycle
  logic [NUM_LINKS-1:0] dq_open;
  logic [NUM_LINKS-1:0] dq_last;
  logic [NUM_LINKS-1:0] dq_above;
  logic [NUM_LINKS-1:0] dq_pool;
  logic [NUM_LINKS-1:0] dq_pick;
  logic                 grant_any;
  logic [LINK_W-1:0]    grant_link;
  logic [QID_W-1:0]     grant_queue;
  logic [NQ-1:0]        grant_select;
  logic                 grant_ok;
  logic [NQ-1:0]        pop;

  // the round robin picks a cycle ahead of the answer; the scheduler being answered, and the
  // one answered last cycle, still show their old requests
  logic [NUM_LINKS-1:0] dq_answered;
  logic [NUM_LINKS-1:0] grant_pick;
  logic [LINK_W-1:0]    pick_link;

  // a request is held until answered, so its queue is read from a local copy and decoded at the pick
  logic [NUM_LINKS-1:0][QID_W-1:0] dq_queue_q;
  logic [NQ-1:0]                   grant_hit;

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      dq_queue_q <= '0;
      grant_hit <= '0;
    end else begin
      dq_queue_q <= dq_queue;
      for (int q = 0; q < NQ; q++) begin
        logic hit;
        hit = 1'b0;
        for (int e = 0; e < NUM_LINKS; e++) begin
          hit = hit | (dq_pick[e] && dq_queue[e] == QID_W'(q));
        end
        grant_hit[q] <= hit;
      end
    end
  end

  always_comb begin
    dq_open = dq_req & ~dq_answered & ~grant_pick & {NUM_LINKS{!gb_any}};
    dq_above = dq_open & dq_last;
    dq_pool = (dq_above != '0) ? dq_above : dq_open;
    for (int e = 0; e < NUM_LINKS; e++) begin
      dq_pick[e] = dq_pool[e];
      for (int f = 0; f < e; f++) begin
        dq_pick[e] = dq_pick[e] && !dq_pool[f];
      end
    end
    pick_link = '0;
    grant_queue = '0;
    for (int e = 0; e < NUM_LINKS; e++) begin
      if (dq_pick[e]) begin
        pick_link = pick_link | LINK_W'(e);
      end
      if (grant_pick[e]) begin
        grant_queue = grant_queue | dq_queue_q[e];
      end
    end
    grant_ok = 1'b0;
    for (int q = 0; q < NQ; q++) begin
      grant_select[q] = grant_hit[q];
      pop[q] = grant_select[q] && qe_link[q] == grant_link && qe_valid[q];
      grant_ok = grant_ok | pop[q];
    end
  end

  // a packet that finds its queue empty and its scheduler idle goes straight to the scheduler,
  // decided with the admission
  always_comb begin
    logic limit_base_ok;
    logic limit_more_ok;
    limit_base_ok = 1'b0;
    limit_more_ok = 1'b0;
    for (int q = 0; q < NQ; q++) begin
      limit_base_ok = limit_base_ok | (lr_queue == QID_W'(q) && limit_base[q]);
      limit_more_ok = limit_more_ok | (lr_queue == QID_W'(q) && limit_more[q]);
    end
    // free_cells already lacks the replacement first cell the ingress took for this packet, so a
    // pool equal to the reserve still admits
    admit_next = lr_valid && lr_hit && 32'(lr_queue) < NQ && free_cells >= reserve && spare_valid_next && lr_c0_valid
                 && ((admit && lr_queue == lq_queue) ? limit_more_ok : limit_base_ok);
  end

  // each queue keeps its own copy of the admission, so the admission and the push leave local flops
  always_ff @(posedge clk) begin
    if (rst_desc) begin
      admit <= 1'b0;
      admit_queue <= '0;
    end else begin
      admit <= admit_next;
      for (int q = 0; q < NQ; q++) begin
        admit_queue[q] <= admit_next && lr_queue == QID_W'(q);
      end
    end
  end

  always_comb begin
    push = !grant_any && ((admit_queue & push_able) != '0);
  end


  // fields of the granted head
  logic [DESC_W-1:0] grant_desc;
  logic [CELL_W-1:0] grant_c0;
  logic [BANK_W-1:0] grant_b0;
  logic [RID_W-1:0]  grant_rid;
  logic [LINK_W-1:0] grant_ilink;
  logic [CHAN_W-1:0] grant_chan;
  logic [DESC_W-1:0] grant_next;
  logic              grant_remapped;
  logic              grant_discard;

  always_comb begin
    grant_desc = '0;
    grant_c0 = '0;
    grant_b0 = '0;
    grant_rid = '0;
    grant_ilink = '0;
    grant_chan = '0;
    grant_next = '0;
    grant_remapped = 1'b0;
    grant_discard = 1'b0;
    for (int q = 0; q < NQ; q++) begin
      grant_desc = grant_desc | ({DESC_W{grant_select[q]}} & head_desc[q]);
      grant_c0 = grant_c0 | ({CELL_W{grant_select[q]}} & head_c0[q]);
      grant_b0 = grant_b0 | ({BANK_W{grant_select[q]}} & head_b0[q]);
      grant_rid = grant_rid | ({RID_W{grant_select[q]}} & head_rid[q]);
      grant_ilink = grant_ilink | ({LINK_W{grant_select[q]}} & head_ilink[q]);
      grant_chan = grant_chan | ({CHAN_W{grant_select[q]}} & ((qe_remap[q] && !qe_silent[q]) ? cfg_alt_chan[q] : cfg_chan[q]));
      grant_next = grant_next | ({DESC_W{grant_select[q]}} & head_next[q]);
      grant_remapped = grant_remapped | (grant_select[q] & qe_remap[q]);
      grant_discard = grant_discard | (grant_select[q] & qe_silent[q]);
    end
  end

  // answer to the schedulers
  always_ff @(posedge clk) begin
    if (rst_desc) begin
      dq_last <= '0;
      dq_answered <= '0;
      grant_pick <= '0;
      grant_any <= 1'b0;
      grant_link <= '0;
      dr_valid <= 1'b0;
      dr_link <= '0;
      dr_accept <= 1'b0;
      dr_push <= 1'b0;
      dr_desc <= '0;
      dr_c0 <= '0;
      dr_b0 <= '0;
      dr_rid <= '0;
      dr_ilink <= '0;
      dr_chan <= '0;
      dr_queue <= '0;
      dr_drain <= 1'b0;
      dr_silent <= 1'b0;
      last_pop_valid <= 1'b0;
      last_pop_queue <= '0;
      last_pop_link <= '0;
    end else begin
      // dq_last holds the requesters above the last winner
      if (dq_open != '0) begin
        dq_last <= ~(dq_pick | (dq_pick - 1'b1));
      end
      // the grant's flag and link are kept apart from the pick, since every queue's pop reads them
      grant_pick <= dq_pick;
      grant_any <= (dq_pick != '0);
      grant_link <= pick_link;
      dq_answered <= grant_pick;
      dr_valid <= grant_any || push;
      dr_push <= push;
      last_pop_valid <= grant_ok || push;
      if (push) begin
        dr_link <= in_egress;
        dr_accept <= 1'b1;
        dr_desc <= in_tail;
        dr_c0 <= lq_c0;
        dr_b0 <= lq_b0;
        dr_rid <= lq_rid;
        dr_ilink <= lq_link;
        dr_chan <= in_chan;
        dr_queue <= lq_queue;
        dr_drain <= 1'b0;
        dr_silent <= 1'b0;
        last_pop_queue <= lq_queue;
        last_pop_link <= in_egress;
      end else if (grant_any) begin
        dr_link <= grant_link;
        dr_accept <= grant_ok;
        dr_desc <= grant_desc;
        dr_c0 <= grant_c0;
        dr_b0 <= grant_b0;
        dr_rid <= grant_rid;
        dr_ilink <= grant_ilink;
        dr_chan <= grant_chan;
        dr_queue <= grant_queue;
        dr_drain <= grant_remapped;
        dr_silent <= grant_discard;
        last_pop_queue <= grant_queue;
        last_pop_link <= grant_link;
      end
    end
  end

  // descriptor ram: enqueue writes one cycle late, refill reads forward from that write
  localparam int F_C0 = 0;
  localparam int F_B0 = 8;
  localparam int F_RID = 11;
  localparam int F_HOP = 31;
  localparam int F_ALT = 34;
  localparam int F_ALT_VALID = 37;
  localparam int F_ILINK = 38;
  localparam int F_NEXT = 41;

  logic              ram_wen;
  logic [DESC_W-1:0] ram_waddr;
  logic [63:0]       ram_wdata;
  logic              ram_ren;
  logic [DESC_W-1:0] ram_raddr;
  logic [63:0]       ram_rdata;
  logic              forward_hit;
  logic [63:0]       forward_data;
  logic              refill_valid;
  logic              refill_late;
  logic [QID_W-1:0]  refill_queue;
  logic [63:0]       refill_word;
  logic              refill_remap;
  logic              enqueue_write;

  logic [NQ-1:0] next_written;
  logic [NQ-1:0] queue_deep;

  assign enqueue_write = admit;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      next_written[q] = head_next[q] == ram_waddr;
      queue_deep[q] = packets[q] >= 7'd2;
    end
  end
  assign ram_ren = ((pop & queue_deep) != '0) || gb_run;
  assign ram_raddr = gb_run ? gb_run_desc : grant_next;

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      ram_wen <= 1'b0;
      ram_waddr <= '0;
      ram_wdata <= '0;
      forward_hit <= 1'b0;
      forward_data <= '0;
      refill_valid <= 1'b0;
      refill_late <= 1'b0;
      refill_queue <= '0;
      refill_give <= 1'b0;
      refill_next <= '0;
      refill_remap <= 1'b0;
    end else begin
      ram_wen <= enqueue_write;
      if (enqueue_write) begin
        ram_waddr <= in_tail;
        ram_wdata <= '0;
        ram_wdata[F_C0 +: CELL_W] <= lq_c0;
        ram_wdata[F_B0 +: BANK_W] <= lq_b0;
        ram_wdata[F_RID +: RID_W] <= lq_rid;
        ram_wdata[F_HOP +: LINK_W] <= lq_nexthop;
        ram_wdata[F_ALT +: LINK_W] <= lq_alt;
        ram_wdata[F_ALT_VALID] <= lq_alt_valid;
        ram_wdata[F_ILINK +: LINK_W] <= lq_link;
        ram_wdata[F_NEXT +: DESC_W] <= spare_desc;
      end
      forward_hit <= ram_wen && (next_written & pop) != '0;
      forward_data <= ram_wdata;
      refill_valid <= ram_ren || (fill_late != '0);
      refill_late <= !ram_ren;
      refill_give <= gb_run;
      refill_next <= gb_run_next;
      refill_remap <= ((pop & remapped) != '0) || ((gb_run_select & remapped) != '0);
      if (gb_run) begin
        refill_queue <= gb_run_queue;
      end else if (ram_ren || (fill_late != '0)) begin
        refill_queue <= grant_queue;
      end
    end
  end

  bap_sram_regfile u_desc (
    .rclk  (clk),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata),
    .wclk  (clk),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .wmask ({64{1'b1}})
  );

  // a late fill takes the descriptor from the write register, which holds it this cycle
  assign refill_word = refill_late ? ram_wdata : (forward_hit ? forward_data : ram_rdata);

  // per-ingress packet in progress, for cell and abort events
  logic [NUM_LINKS-1:0][QID_W-1:0]  ingress_queue;
  logic [NUM_LINKS-1:0][DESC_W-1:0] ingress_desc;
  logic [NQ-1:0]                    alloc_select;
  logic [NQ-1:0]                    abort_select;

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      ingress_queue <= '0;
      ingress_desc <= '0;
    end else if (admit) begin
      ingress_queue[lq_link] <= lq_queue;
      ingress_desc[lq_link] <= in_tail;
    end
  end

  // cell events count two cycles late, with each queue's change summed in the cycle between
  logic                            alloc_seen;
  logic [QID_W-1:0]                alloc_queue;
  logic                            abort_seen;
  logic [QID_W-1:0]                abort_queue;
  logic [7:0]                      abort_cells;
  logic [NUM_LINKS-1:0]            freed_seen;
  logic [NUM_LINKS-1:0][QID_W-1:0] freed_queue;
  logic [NQ-1:0][3:0]              cell_change;
  logic [NQ-1:0]                   abort_hit;
  logic [10:0]                     abort_less [4];

  always_ff @(posedge clk) begin
    if (rst_queue) begin
      alloc_seen <= 1'b0;
      alloc_queue <= '0;
      abort_seen <= 1'b0;
      abort_queue <= '0;
      abort_cells <= '0;
      freed_seen <= '0;
      freed_queue <= '0;
      cell_change <= '0;
      abort_hit <= '0;
    end else begin
      alloc_seen <= al_event;
      alloc_queue <= ingress_queue[al_event_link];
      abort_seen <= ab_valid;
      abort_queue <= ingress_queue[ab_link];
      abort_cells <= ab_cells;
      freed_seen <= cf_valid;
      freed_queue <= cf_queue;
      for (int q = 0; q < NQ; q++) begin
        logic [3:0] freed;
        freed = '0;
        for (int e = 0; e < NUM_LINKS; e++) begin
          freed = freed + 4'(freed_seen[e] && freed_queue[e] == QID_W'(q));
        end
        cell_change[q] <= 4'(alloc_select[q]) - freed;
        abort_hit[q] <= abort_select[q];
      end
    end
  end

  // the aborted cell count reaches every queue's limit test, so it is kept in four copies
  for (genvar i = 0; i < 4; i++) begin : g_abort_less
    logic [10:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst_queue) begin
        copy <= '0;
      end else begin
        copy <= 11'd0 - 11'(abort_cells);
      end
    end

    assign abort_less[i] = copy;
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      alloc_select[q] = alloc_seen && alloc_queue == QID_W'(q);
      abort_select[q] = abort_seen && abort_queue == QID_W'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      desc_aborted <= '0;
    end else begin
      for (int d = 0; d < NUM_DESC; d++) begin
        if (spare_load && desc_lowest[d]) begin
          desc_aborted[d] <= 1'b0;
        end else if (ab_valid && ingress_desc[ab_link] == DESC_W'(d)) begin
          desc_aborted[d] <= 1'b1;
        end
      end
    end
  end

  // queue state update
  logic [NQ-1:0]             enqueue;
  logic [NQ-1:0]             bypass;
  logic [NQ-1:0][6:0]        packets_next;
  logic [NQ-1:0][8:0]        cells_next;
  logic [NQ-1:0]             return_now;

  // the admission arrives late in the cycle, so it only selects between values prepared from flops
  logic [NQ-1:0][6:0]        packets_left;
  logic [NQ-1:0]             cell_taken;
  logic [NQ-1:0][8:0]        cells_base;
  logic [NQ-1:0][8:0]        cells_up;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic [3:0]  change;
      logic [10:0] cell_step;
      logic [10:0] cell_drop;
      logic [10:0] limit_gap;
      change = cell_change[q];
      cell_step = {{7{change[3]}}, change};
      cell_drop = abort_hit[q] ? abort_less[q % 4] : '0;
      cells_base[q] = cells[q] + cell_step[8:0] + cell_drop[8:0];
      cells_up[q] = cells[q] + cell_step[8:0] + cell_drop[8:0] + 9'd1;
      limit_gap = 11'(cells[q]) + cell_step + cell_drop + ~11'(cfg_limit[q]) + 11'd1;
      limit_base[q] = limit_gap[10];
      limit_more[q] = limit_gap[10] && limit_gap != '1;
      packets_left[q] = pop[q] ? packets[q] - 7'd1 : packets[q];

      cell_taken[q] = admit_queue[q];
      enqueue[q] = admit_queue[q] && (grant_any || !push_able[q]);
      bypass[q] = enqueue[q] && packets[q] == 7'd0 && !gb_run_select[q];
      fill_late[q] = enqueue[q] && packets[q] == 7'd1 && pop[q];
      if (enqueue[q] && !pop[q]) begin
        packets_next[q] = packets[q] + 7'd1;
      end else if (enqueue[q]) begin
        packets_next[q] = packets[q];
      end else begin
        packets_next[q] = packets_left[q];
      end
      packets_next[q] = packets_next[q] + 7'(gb_run_select[q]);
      cells_next[q] = cell_taken[q] ? cells_up[q] : cells_base[q];
      under_limit_next[q] = cell_taken[q] ? limit_more[q] : limit_base[q];
      // a push now keeps its scheduler from a second one before its push_ok falls
      push_able_next[q] = normal_ready[q] && packets[q] == 7'd0 && push_ready[cfg_egress[q]] && !enqueue[q]
                          && !(push && in_egress == cfg_egress[q]);
      return_wait[q] = returning[q] && return_left[q] == 7'd0;
      return_now[q] = ((kind_hold[q] && head_valid[q]) || return_wait[q]) && !queue_busy[q];
    end
  end

  // head packet of each queue
  always_ff @(posedge clk) begin
    if (rst_head) begin
      for (int q = 0; q < NQ; q++) begin
        head_desc[q] <= DESC_W'(q);
      end
      head_valid <= '0;
      head_c0 <= '0;
      head_b0 <= '0;
      head_rid <= '0;
      head_alt <= '0;
      head_alt_valid <= '0;
      head_ilink <= '0;
      head_next <= '0;
    end else begin
      for (int q = 0; q < NQ; q++) begin
        if (gb_run_select[q]) begin
          head_valid[q] <= 1'b0;
          head_desc[q] <= gb_run_desc;
        end else if (bypass[q]) begin
          head_valid[q] <= 1'b1;
          head_desc[q] <= in_tail;
          head_c0[q] <= lq_c0;
          head_b0[q] <= lq_b0;
          head_rid[q] <= lq_rid;
          head_alt[q] <= lq_alt;
          head_alt_valid[q] <= lq_alt_valid;
          head_ilink[q] <= lq_link;
          head_next[q] <= spare_desc;
        end else if (refill_valid && refill_queue == QID_W'(q)) begin
          head_valid[q] <= 1'b1;
          head_c0[q] <= refill_word[F_C0 +: CELL_W];
          head_b0[q] <= refill_word[F_B0 +: BANK_W];
          head_rid[q] <= refill_word[F_RID +: RID_W];
          head_alt[q] <= refill_word[F_ALT +: LINK_W];
          head_alt_valid[q] <= refill_word[F_ALT_VALID];
          head_ilink[q] <= refill_word[F_ILINK +: LINK_W];
          head_next[q] <= refill_give ? refill_next : refill_word[F_NEXT +: DESC_W];
        end else if (pop[q]) begin
          head_valid[q] <= 1'b0;
          head_desc[q] <= head_next[q];
        end

        if (admit_queue[q] && !grant_any && push_able[q]) begin
          head_desc[q] <= spare_desc;
        end
      end
    end
  end

  // counts and marks of each queue
  always_ff @(posedge clk) begin
    if (rst_queue) begin
      for (int q = 0; q < NQ; q++) begin
        tail_desc[q] <= DESC_W'(q);
      end
      packets <= '0;
      push_able <= '0;
      cells <= '0;
      under_limit <= '1;
      remapped <= '0;
      returning <= '0;
      return_left <= '0;
      drain_left <= '0;
    end else begin
      for (int q = 0; q < NQ; q++) begin
        packets[q] <= packets_next[q];
        push_able[q] <= push_able_next[q];
        cells[q] <= cells_next[q];
        under_limit[q] <= under_limit_next[q];

        if (admit_queue[q]) begin
          tail_desc[q] <= spare_desc;
        end

        // remap, return and drain marks, which a given-back packet goes ahead of
        if (link_down_event[cfg_egress[q]]) begin
          remapped[q] <= 1'b1;
          returning[q] <= 1'b0;
          return_left[q] <= '0;
          drain_left[q] <= packets_left[q] + 7'(gb_run_select[q]);
        end else begin
          if (pop[q] && drain_left[q] != 7'd0) begin
            drain_left[q] <= drain_left[q] - 7'd1;
          end else if (gb_run_select[q] && remapped[q]) begin
            drain_left[q] <= drain_left[q] + 7'd1;
          end
          // the queue returns once its marked packet has left and no packet of it is unfinished
          if (link_up_event[cfg_egress[q]] && remapped[q]) begin
            returning[q] <= 1'b1;
            return_left[q] <= packets_left[q];
          end else if (return_now[q]) begin
            remapped[q] <= 1'b0;
            returning[q] <= 1'b0;
            return_left[q] <= '0;
          end else if (returning[q] && pop[q] && return_left[q] != 7'd0) begin
            return_left[q] <= return_left[q] - 7'd1;
          end else if (returning[q] && gb_run_select[q]) begin
            return_left[q] <= return_left[q] + 7'd1;
          end
        end
      end
    end
  end

  // eligibility offered to the schedulers; a packet that lands in an empty normal queue is offered at once

  always_ff @(posedge clk) begin
    if (rst_queue) begin
      qe_valid <= '0;
      qe_remap <= '0;
      qe_silent <= '0;
      qe_link <= '0;
      qe_wait <= '0;
    end else begin
      // a bypass is offered only to a queue that is not remapped, whose target is its own egress,
      // so the target, remap and discard flags need no select on the bypass
      for (int q = 0; q < NQ; q++) begin
        qe_valid[q] <= bypass[q] ? normal_ready[q] : ready[q] && !pop[q] && !gb_run_select[q];
        qe_remap[q] <= remapped[q];
        qe_silent[q] <= kind_discard[q];
        qe_link[q] <= target_link[q];
      end

      // A remapped queue is not offered for two cycles while its next head, or a
      // given-back packet, is read from the descriptor RAM. The schedulers are
      // told to take no normal queue meanwhile, every one in the first cycle,
      // since the new head's alternate is not yet known, and then its alternate's.
      for (int e = 0; e < NUM_LINKS; e++) begin
        qe_wait[e] <= ((pop & remapped & (queue_deep | fill_late)) != '0) || ((gb_run_select & remapped) != '0)
                      || (refill_valid && refill_remap && refill_word[F_ALT_VALID] && refill_word[F_ALT +: LINK_W] == LINK_W'(e));
      end
    end
  end

  // admission answer
  always_ff @(posedge clk) begin
    if (rst_desc) begin
      adm_valid <= '0;
      adm_accept <= 1'b0;
      adm_desc <= '0;
    end else begin
      adm_valid <= '0;
      if (lq_valid) begin
        adm_valid[lq_link] <= 1'b1;
      end
      adm_accept <= admit;
      adm_desc <= in_tail;
    end
  end

  // credits of the child links, one spend, one feedback entry and one write a cycle on each
  logic [CREDIT_W-1:0]      credit [3][32];
  logic [95:0]              credit_nonzero;
  logic [95:0]              credit_multiple;
  logic [2:0][CREDIT_W-1:0] feedback_value;

  assign cr_nonzero = credit_nonzero;
  assign cr_multiple = credit_multiple;

  // credit reset copies, one for each link's feedback entry and one for each eight channels of a link
  logic [2:0]      rst_feedback;
  logic [11:0]     rst_credit;

  for (genvar j = 0; j < 3; j++) begin : g_credit_reset
    logic feedback_copy;

    (* keep *) always_ff @(posedge clk) begin
      feedback_copy <= rst;
    end

    assign rst_feedback[j] = feedback_copy;

    for (genvar g = 0; g < 4; g++) begin : g_group
      logic copy;

      (* keep *) always_ff @(posedge clk) begin
        copy <= rst;
      end

      assign rst_credit[4 * j + g] = copy;
    end
  end

  // CREDIT write strobes and value, decoded as the access arrives
  // Each strobe is registered beside bus_valid, so a write still takes effect
  // in the cycle after the access arrives, and each credit entry is enabled by
  // a flop of its own instead of a decode of bus_addr.
  logic [95:0]              credit_write;
  logic [2:0]               credit_write_link;
  logic [2:0][CREDIT_W-1:0] credit_value;
  logic [2:0]               credit_value_nonzero;
  logic [2:0]               credit_value_multiple;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      credit_write <= '0;
      credit_write_link <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        logic hit;
        hit = reg_valid && reg_write && reg_addr[15:10] == 6'h02 && reg_addr[9:7] == 3'(j);
        credit_write_link[j] <= hit;
        for (int c = 0; c < 32; c++) begin
          credit_write[32 * j + c] <= hit && reg_addr[6:2] == 5'(c);
        end
      end
    end
  end

  // one copy of the written value for each link
  for (genvar j = 0; j < 3; j++) begin : g_credit_value
    logic [CREDIT_W-1:0] value;
    logic                nonzero;
    logic                multiple;

    (* keep *) always_ff @(posedge clk) begin
      if (rst_config) begin
        value <= '0;
        nonzero <= 1'b0;
        multiple <= 1'b0;
      end else if (reg_valid) begin
        value <= reg_wdata[CREDIT_W-1:0];
        nonzero <= reg_wdata[CREDIT_W-1:0] != '0;
        multiple <= reg_wdata[CREDIT_W-1:1] != '0;
      end
    end

    assign credit_value[j] = value;
    assign credit_value_nonzero[j] = nonzero;
    assign credit_value_multiple[j] = multiple;
  end

  // feedback entries, registered as they arrive
  // An entry is applied a cycle after it arrives. A spend on its channel in
  // either cycle is taken off it, and a CREDIT write in either cycle wins.
  logic [2:0]               fb_seen;
  logic [2:0][CHAN_W-1:0]   fb_seen_chan;
  logic [2:0][CREDIT_W-1:0] fb_seen_cells;
  logic [2:0][CREDIT_W-1:0] fb_seen_less;
  logic [2:0]               fb_seen_nonzero;
  logic [2:0]               fb_seen_less_nonzero;
  logic [2:0]               fb_seen_multiple;
  logic [2:0]               fb_seen_less_multiple;
  logic [2:0]               feedback_nonzero;
  logic [2:0]               feedback_multiple;

  // the value less one and less two are formed side by side, and the spend only selects
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      logic                spent;
      logic [CREDIT_W-1:0] cells;
      logic [CREDIT_W-1:0] one_less;
      logic [CREDIT_W-1:0] two_less;
      spent = sp_valid[j + 2] && sp_chan[j + 2] == fb_chan[j + 2];
      cells = fb_cells[j + 2];
      one_less = (cells > CREDIT_W'(0)) ? cells - CREDIT_W'(1) : '0;
      two_less = (cells > CREDIT_W'(1)) ? cells - CREDIT_W'(2) : '0;
      if (rst_feedback[j]) begin
        fb_seen[j] <= 1'b0;
        fb_seen_chan[j] <= '0;
        fb_seen_cells[j] <= '0;
        fb_seen_less[j] <= '0;
        fb_seen_nonzero[j] <= 1'b0;
        fb_seen_less_nonzero[j] <= 1'b0;
        fb_seen_multiple[j] <= 1'b0;
        fb_seen_less_multiple[j] <= 1'b0;
      end else begin
        fb_seen[j] <= fb_valid[j + 2] && !(credit_write_link[j] && bus_addr[4:0] == fb_chan[j + 2]);
        fb_seen_chan[j] <= fb_chan[j + 2];
        fb_seen_cells[j] <= spent ? one_less : cells;
        fb_seen_less[j] <= spent ? two_less : one_less;
        fb_seen_nonzero[j] <= spent ? cells > CREDIT_W'(1) : cells > CREDIT_W'(0);
        fb_seen_less_nonzero[j] <= spent ? cells > CREDIT_W'(2) : cells > CREDIT_W'(1);
        fb_seen_multiple[j] <= spent ? cells > CREDIT_W'(2) : cells > CREDIT_W'(1);
        fb_seen_less_multiple[j] <= spent ? cells > CREDIT_W'(3) : cells > CREDIT_W'(2);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (sp_valid[j + 2] && sp_chan[j + 2] == fb_seen_chan[j]) begin
        feedback_value[j] = fb_seen_less[j];
        feedback_nonzero[j] = fb_seen_less_nonzero[j];
        feedback_multiple[j] = fb_seen_less_multiple[j];
      end else begin
        feedback_value[j] = fb_seen_cells[j];
        feedback_nonzero[j] = fb_seen_nonzero[j];
        feedback_multiple[j] = fb_seen_multiple[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      for (int c = 0; c < 32; c++) begin
        if (rst_credit[4 * j + c / 8]) begin
          credit[j][c] <= '0;
          credit_nonzero[32 * j + c] <= 1'b0;
          credit_multiple[32 * j + c] <= 1'b0;
        end else if (credit_write[32 * j + c]) begin
          credit[j][c] <= credit_value[j];
          credit_nonzero[32 * j + c] <= credit_value_nonzero[j];
          credit_multiple[32 * j + c] <= credit_value_multiple[j];
        end else if (fb_seen[j] && fb_seen_chan[j] == CHAN_W'(c)) begin
          credit[j][c] <= feedback_value[j];
          credit_nonzero[32 * j + c] <= feedback_nonzero[j];
          credit_multiple[32 * j + c] <= feedback_multiple[j];
        end else if (sp_valid[j + 2] && sp_chan[j + 2] == CHAN_W'(c) && credit_nonzero[32 * j + c]) begin
          credit[j][c] <= credit[j][c] - 1'b1;
          credit_nonzero[32 * j + c] <= credit_multiple[32 * j + c];
          credit_multiple[32 * j + c] <= credit[j][c] > CREDIT_W'(2);
        end else if (rf_valid[j + 2] && rf_chan[j + 2] == CHAN_W'(c) && credit[j][c] != '1) begin
          credit[j][c] <= credit[j][c] + 1'b1;
          credit_nonzero[32 * j + c] <= 1'b1;
          credit_multiple[32 * j + c] <= credit_nonzero[32 * j + c];
        end
      end
    end
  end

  // event counters
  logic [15:0]                     counter [5][NUM_LINKS];
  logic [5*NUM_LINKS-1:0]          counter_hit;
  logic [15:0]                     discard_count;

  always_comb begin
    counter_hit = '0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      counter_hit[k] = drop_admit && lq_link == 3'(k);
      counter_hit[NUM_LINKS + k] = drop_miss && lq_link == 3'(k);
      counter_hit[2 * NUM_LINKS + k] = ab_valid && ab_link == 3'(k);
      counter_hit[3 * NUM_LINKS + k] = ev_ctrl[k];
      counter_hit[4 * NUM_LINKS + k] = ev_malformed[k];
    end
  end

  // a discarded packet counts in DISCARD unless it was aborted; the aborted mark is read a cycle after
  // the free, before the descriptor can be allocated again
  logic [NUM_LINKS-1:0]             discarded;
  logic [NUM_LINKS-1:0]             freed_silent;
  logic [NUM_LINKS-1:0][DESC_W-1:0] freed_desc;

  always_ff @(posedge clk) begin
    if (rst_desc) begin
      freed_silent <= '0;
      freed_desc <= '0;
    end else begin
      for (int e = 0; e < NUM_LINKS; e++) begin
        freed_silent[e] <= df_valid[e] && df_silent[e];
        freed_desc[e] <= df_desc[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_LINKS; e++) begin
      discarded[e] = freed_silent[e] && !desc_aborted[freed_desc[e]];
    end
  end

  // events are counted a cycle after they happen
  logic [5*NUM_LINKS-1:0] counter_seen;
  logic [NUM_LINKS-1:0]   discard_seen;
  logic [2:0]             discard_events;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      for (int g = 0; g < 5; g++) begin
        for (int k = 0; k < NUM_LINKS; k++) begin
          counter[g][k] <= '0;
        end
      end
      counter_seen <= '0;
      discard_count <= '0;
      discard_seen <= '0;
      discard_events <= '0;
    end else begin
      counter_seen <= counter_hit;
      discard_seen <= discarded;
      for (int g = 0; g < 5; g++) begin
        for (int k = 0; k < NUM_LINKS; k++) begin
          counter[g][k] <= count_step(counter[g][k], counter_seen[NUM_LINKS * g + k],
                                      wr_counter && select_counter[NUM_LINKS * g + k]);
        end
      end
      discard_events <= count6(discard_seen);
      discard_count <= count_add(discard_count, discard_events, wr_discard);
    end
  end

  // drain time and interrupt
  logic [5:0]        drain_running;
  logic [5:0][15:0]  drain_low;
  logic [5:0][15:0]  drain_high;
  logic [5:0]        drain_carry;
  logic [5:0]        drain_full;
  logic [5:0][31:0]  drain_time;
  logic [5:0]        drain_marked;
  logic [5:0]        drain_done;
  logic [5:0]        drain_taken;
  logic [5:0]        drain_taken_late;
  logic [5:0]        irq_down;
  logic [5:0]        irq_drained;

  always_comb begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      drain_time[k] = {drain_high[k], drain_low[k]};
    end
  end

  always_comb begin
    drain_marked = '0;
    for (int q = 0; q < NQ; q++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (cfg_egress[q] == 3'(k) && drain_left[q] != 7'd0) begin
          drain_marked[k] = 1'b1;
        end
      end
    end
    // while the link is down, the count also waits for the packets that its scheduler holds unstarted, which
    // it reports two cycles after it takes them
    for (int k = 0; k < NUM_LINKS; k++) begin
      drain_taken[k] = dr_valid && dr_accept && dr_link == LINK_W'(k);
    end
    drain_done = drain_running & ~drain_marked & ~link_went_down
                 & ~(~link_up & (gb_pending | drain_taken | drain_taken_late));
  end

  always_ff @(posedge clk) begin
    if (rst_config) begin
      drain_running <= '0;
      drain_taken_late <= '0;
      drain_low <= '0;
      drain_high <= '0;
      drain_carry <= '0;
      drain_full <= '0;
      irq_down <= '0;
      irq_drained <= '0;
      irq <= 1'b0;
    end else begin
      drain_taken_late <= drain_taken;
      // wrap and saturation flagged a cycle ahead
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (link_went_down[k]) begin
          drain_running[k] <= 1'b1;
          drain_low[k] <= '0;
          drain_high[k] <= '0;
          drain_carry[k] <= 1'b0;
          drain_full[k] <= 1'b0;
        end else if (drain_done[k]) begin
          drain_running[k] <= 1'b0;
        end else if (drain_running[k] && !drain_full[k]) begin
          drain_low[k] <= drain_low[k] + 16'd1;
          if (drain_carry[k]) begin
            drain_high[k] <= drain_high[k] + 16'd1;
          end
          drain_carry[k] <= drain_low[k] == 16'hFFFE;
          drain_full[k] <= drain_low[k] == 16'hFFFE && drain_high[k] == 16'hFFFF;
        end
      end
      irq_down <= (irq_down & ~(wr_irq_status ? bus_wdata[5:0] : 6'b0)) | link_went_down;
      irq_drained <= (irq_drained & ~(wr_irq_status ? bus_wdata[13:8] : 6'b0)) | drain_done;
      irq <= ((irq_down & irq_enable_low) != '0) || ((irq_drained & irq_enable_high) != '0);
    end
  end

  // own feedback
  logic [15:0] fb_timer;
  logic [6:0]  fb_entries;
  logic [2:0]  fb_shift;
  logic [8:0]  fb_pool;
  logic [6:0]  fb_count;

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2 * i]) + 3'(pair[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2 * i]) + 4'(quad[2 * i + 1]);
    end
    count16 = 5'(octet[0]) + 5'(octet[1]);
  endfunction

  // mask counts settle over three cycles, as the masks change only by register writes
  logic [5:0]       fb_count_low;
  logic [5:0]       fb_count_high;
  logic [3:0][4:0]  fb_count_half;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      fb_count_half <= '0;
      fb_count_low <= '0;
      fb_count_high <= '0;
    end else begin
      fb_count_half[0] <= count16(fb_mask_reg[0][15:0]);
      fb_count_half[1] <= count16(fb_mask_reg[0][31:16]);
      fb_count_half[2] <= count16(fb_mask_reg[1][15:0]);
      fb_count_half[3] <= count16(fb_mask_reg[1][31:16]);
      fb_count_low <= 6'(fb_count_half[0]) + 6'(fb_count_half[1]);
      fb_count_high <= 6'(fb_count_half[2]) + 6'(fb_count_half[3]);
    end
  end

  always_comb begin
    fb_count = 7'(fb_count_low) + 7'(fb_count_high);
    fb_pool = (free_cells > reserve) ? free_cells - reserve : 9'd0;
    if (fb_entries <= 7'd1) begin
      fb_shift = 3'd0;
    end else if (fb_entries <= 7'd2) begin
      fb_shift = 3'd1;
    end else if (fb_entries <= 7'd4) begin
      fb_shift = 3'd2;
    end else if (fb_entries <= 7'd8) begin
      fb_shift = 3'd3;
    end else if (fb_entries <= 7'd16) begin
      fb_shift = 3'd4;
    end else if (fb_entries <= 7'd32) begin
      fb_shift = 3'd5;
    end else begin
      fb_shift = 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_config) begin
      fb_timer <= '0;
      fb_entries <= '0;
      fb_share <= '0;
      fb_start <= '0;
      fb_mask <= '0;
    end else begin
      fb_entries <= fb_count;
      fb_share <= fb_pool >> fb_shift;
      fb_start <= '0;
      // a parent link that is down reports an empty mask, so its egress starts no feedback PDU
      fb_mask[0] <= link_up[0] ? fb_mask_reg[0] : '0;
      fb_mask[1] <= link_up[1] ? fb_mask_reg[1] : '0;
      if (wr_fb_period || fb_period == 16'd0) begin
        fb_timer <= '0;
      end else if (fb_timer >= fb_period - 16'd1) begin
        fb_timer <= '0;
        fb_start[0] <= fb_mask_reg[0] != '0 && link_up[0];
        fb_start[1] <= fb_mask_reg[1] != '0 && link_up[1];
      end else begin
        fb_timer <= fb_timer + 16'd1;
      end
    end
  end

  // register read
  logic [31:0] read_data;
  logic [31:0] read_scalar;
  logic [31:0] read_table;

  always_comb begin
    case (bus_addr[5:0])
      6'h00: read_scalar = 32'h4842_0100;
      6'h01: read_scalar = {22'b0, own_addr};
      6'h02: read_scalar = {26'b0, link_up};
      6'h03: read_scalar = {23'b0, reserve};
      6'h04: read_scalar = {16'b0, fb_period};
      6'h05: read_scalar = {27'b0, fb_channel};
      6'h06: read_scalar = fb_mask_reg[0];
      6'h07: read_scalar = fb_mask_reg[1];
      6'h08: read_scalar = {18'b0, irq_drained, 2'b0, irq_down};
      6'h09: read_scalar = {18'b0, irq_enable_high, 2'b0, irq_enable_low};
      6'h0B: read_scalar = {24'b0, free_desc_count};
      6'h0D: read_scalar = {16'b0, discard_count};
      default: read_scalar = '0;
    endcase
    for (int k = 0; k < NUM_LINKS; k++) begin
      read_scalar = read_scalar | ({32{select_drain[k]}} & drain_time[k]);
    end
    for (int g = 0; g < 5; g++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        read_scalar = read_scalar | ({32{select_counter[NUM_LINKS * g + k]}} & {16'b0, counter[g][k]});
      end
    end
  end

  logic [31:0]         read_cfg;
  logic [31:0]         read_stat;
  logic [CREDIT_W-1:0] read_credit_value;

  always_comb begin
    read_cfg = '0;
    read_stat = '0;
    for (int q = 0; q < NQ; q++) begin
      read_cfg = read_cfg | ({32{select_queue[q]}} & {7'b0, cfg_limit[q], 3'b0, cfg_alt_chan[q], cfg_chan[q], cfg_egress[q]});
      read_stat = read_stat | ({32{select_queue[q]}} & {6'b0, returning[q], remapped[q], 7'b0, cells[q], 1'b0, packets[q]});
    end
    read_credit_value = '0;
    for (int j = 0; j < 3; j++) begin
      for (int c = 0; c < 32; c++) begin
        read_credit_value = read_credit_value | ({CREDIT_W{select_credit_link[j] && select_credit_chan[c]}} & credit[j][c]);
      end
    end
    read_table = '0;
    if (group_cfg) begin
      read_table = read_table | read_cfg;
    end
    if (group_stat) begin
      read_table = read_table | read_stat;
    end
    if (group_credit) begin
      read_table = read_table | {20'b0, read_credit_value};
    end
    if (group_free_cells) begin
      read_table = read_table | {23'b0, free_cells};
    end
  end

  assign read_data = ({32{group_scalar}} & read_scalar) | read_table;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= bus_valid;
      reg_rdata <= read_data;
    end
  end

endmodule
