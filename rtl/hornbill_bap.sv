module hornbill_bap
  import bap_pkg::*;
#(
  parameter int NUM_QUEUES = 24
) (
  input  logic [63:0]  rx0_tdata,
  input  logic [7:0]   rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic [4:0]   rx0_tuser,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,

  input  logic [63:0]  rx1_tdata,
  input  logic [7:0]   rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic [4:0]   rx1_tuser,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,

  input  logic [63:0]  rx2_tdata,
  input  logic [7:0]   rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic [4:0]   rx2_tuser,
  input  logic         rx2_tvalid,
  output logic         rx2_tready,

  input  logic [63:0]  rx3_tdata,
  input  logic [7:0]   rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic [4:0]   rx3_tuser,
  input  logic         rx3_tvalid,
  output logic         rx3_tready,

  input  logic [63:0]  rx4_tdata,
  input  logic [7:0]   rx4_tkeep,
  input  logic         rx4_tlast,
  input  logic [4:0]   rx4_tuser,
  input  logic         rx4_tvalid,
  output logic         rx4_tready,

  input  logic [63:0]  rx5_tdata,
  input  logic [7:0]   rx5_tkeep,
  input  logic         rx5_tlast,
  input  logic [4:0]   rx5_tuser,
  input  logic         rx5_tvalid,
  output logic         rx5_tready,

  output logic [63:0]  tx0_tdata,
  output logic [7:0]   tx0_tkeep,
  output logic         tx0_tlast,
  output logic [4:0]   tx0_tuser,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,

  output logic [63:0]  tx1_tdata,
  output logic [7:0]   tx1_tkeep,
  output logic         tx1_tlast,
  output logic [4:0]   tx1_tuser,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,

  output logic [63:0]  tx2_tdata,
  output logic [7:0]   tx2_tkeep,
  output logic         tx2_tlast,
  output logic [4:0]   tx2_tuser,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,

  output logic [63:0]  tx3_tdata,
  output logic [7:0]   tx3_tkeep,
  output logic         tx3_tlast,
  output logic [4:0]   tx3_tuser,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,

  output logic [63:0]  tx4_tdata,
  output logic [7:0]   tx4_tkeep,
  output logic         tx4_tlast,
  output logic [4:0]   tx4_tuser,
  output logic         tx4_tvalid,
  input  logic         tx4_tready,

  output logic [63:0]  tx5_tdata,
  output logic [7:0]   tx5_tkeep,
  output logic         tx5_tlast,
  output logic [4:0]   tx5_tuser,
  output logic         tx5_tvalid,
  input  logic         tx5_tready,

  input  logic [511:0] ft_in_data,
  input  logic         ft_in_valid,
  output logic [511:0] ft_out_data,
  output logic         ft_out_valid,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // core reset, one synchronized copy for each unit
  localparam int RST_AHB = 0;
  localparam int RST_LOOKUP = 1;
  localparam int RST_BUFMGR = 2;
  localparam int RST_QMGR = 3;
  localparam int RST_INGRESS = 4;
  localparam int RST_SCHED = RST_INGRESS + NUM_LINKS;
  localparam int RST_EGRESS = RST_SCHED + NUM_LINKS;
  localparam int RST_COPIES = RST_EGRESS + NUM_LINKS;

  logic [RST_COPIES-1:0] rst;

  bap_reset_sync #(
    .COPIES (RST_COPIES)
  ) u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // lookup requests and results
  logic [NUM_LINKS-1:0]                         lk_req;
  logic [NUM_LINKS-1:0][RID_W-1:0]              lk_rid;
  logic [NUM_LINKS-1:0][7:0]                    lk_set;
  logic [NUM_LINKS-1:0][CHAN_W-1:0]             lk_chan;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             lk_c0;
  logic [NUM_LINKS-1:0][BANK_W-1:0]             lk_b0;
  logic [NUM_LINKS-1:0]                         lk_c0_valid;
  logic [NUM_LINKS-1:0]                         lk_gnt;
  logic                                         route_valid;
  logic [LINK_W-1:0]                            route_link;
  logic                                         route_hit;
  logic [QID_W-1:0]                             route_queue;
  logic [LINK_W-1:0]                            route_nexthop;
  logic [LINK_W-1:0]                            route_alt;
  logic                                         route_alt_valid;
  logic [RID_W-1:0]                             route_rid;
  logic [CELL_W-1:0]                            route_c0;
  logic [BANK_W-1:0]                            route_b0;
  logic                                         route_c0_valid;
  logic [9:0]                                   own_addr;

  // admission and ingress events
  logic [NUM_LINKS-1:0]                         adm_valid;
  logic                                         adm_accept;
  logic [DESC_W-1:0]                            adm_desc;
  logic [NUM_LINKS-1:0]                         ev_ctrl;
  logic [NUM_LINKS-1:0]                         ev_malformed;
  logic [NUM_LINKS-1:0]                         fb_valid;
  logic [NUM_LINKS-1:0][CHAN_W-1:0]             fb_chan;
  logic [NUM_LINKS-1:0][CREDIT_W-1:0]           fb_cells;
  logic [NUM_LINKS-1:0]                         rlf_down;
  logic [NUM_LINKS-1:0]                         rlf_up;

  // bank writes, link writes and cell allocation
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]          wr_bank_req;
  logic [NUM_LINKS-1:0][NUM_BANKS-1:0]          wr_bank_urgent;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             wr_row;
  logic [NUM_LINKS-1:0][WORD_W-1:0]             wr_data;
  logic [NUM_LINKS-1:0]                         wr_gnt;
  logic [NUM_LINKS-1:0]                         lw_req;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             lw_cell;
  logic [NUM_LINKS-1:0][31:0]                   lw_entry;
  logic [NUM_LINKS-1:0]                         lw_gnt;
  logic [NUM_LINKS-1:0]                         al_req;
  logic [NUM_LINKS-1:0]                         al_started;
  logic [NUM_LINKS-1:0]                         al_replace;
  logic [NUM_LINKS-1:0]                         al_gnt;
  logic [NUM_LINKS-1:0]                         al_abort;
  logic [CELL_W-1:0]                            al_cell;
  logic [NUM_LINKS-1:0]                         pk_begin;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             pk_c0;
  logic [NUM_LINKS-1:0]                         pk_end;
  logic [8:0]                                   free_cells;
  logic                                         al_event;
  logic [LINK_W-1:0]                            al_event_link;
  logic                                         ab_valid;
  logic [LINK_W-1:0]                            ab_link;
  logic [7:0]                                   ab_cells;

  // packets in progress and egress starts
  logic [NUM_LINKS-1:0]                         ip_active;
  logic [NUM_LINKS-1:0][DESC_W-1:0]             ip_desc;
  logic [NUM_LINKS-1:0][WCNT_W-1:0]             ip_words;
  logic [NUM_LINKS-1:0]                         ip_started;
  logic [NUM_LINKS-1:0]                         start_req;
  logic [NUM_LINKS-1:0]                         start_gnt;
  logic [NUM_LINKS-1:0]                         st_valid;
  logic [NUM_LINKS-1:0][LINK_W-1:0]             st_link;
  logic [NUM_LINKS-1:0][DESC_W-1:0]             st_desc;

  // bank reads, link reads and cell frees
  logic [NUM_LINKS-1:0]                         rd_req;
  logic [NUM_LINKS-1:0][BANK_W-1:0]             rd_bank;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             rd_row;
  logic [NUM_LINKS-1:0]                         rd_drain;
  logic [NUM_LINKS-1:0]                         rd_urgent;
  logic [NUM_LINKS-1:0]                         rd_gnt;
  logic [NUM_LINKS-1:0]                         rd_valid;
  logic [NUM_LINKS-1:0][WORD_W-1:0]             rd_data;
  logic [NUM_LINKS-1:0]                         link_rd_req;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             link_rd_cell;
  logic [NUM_LINKS-1:0]                         link_rd_gnt;
  logic [NUM_LINKS-1:0]                         link_rd_valid;
  logic [31:0]                                  link_rd_entry;
  logic [NUM_LINKS-1:0]                         free_valid;
  logic [NUM_LINKS-1:0][CELL_W-1:0]             free_cell;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0]          free_source;

  // queue heads and dequeue
  logic [NUM_QUEUES-1:0]                        qe_valid;
  logic [NUM_QUEUES-1:0]                        qe_remap;
  logic [NUM_QUEUES-1:0][LINK_W-1:0]            qe_link;
  logic [NUM_LINKS-1:0]                         qe_wait;
  logic [NUM_LINKS-1:0]                         dq_req;
  logic [NUM_LINKS-1:0][QID_W-1:0]              dq_queue;
  logic [NUM_LINKS-1:0]                         push_ok;
  logic                                         dr_valid;
  logic [LINK_W-1:0]                            dr_link;
  logic                                         dr_accept;
  logic                                         dr_push;
  logic [DESC_W-1:0]                            dr_desc;
  logic [CELL_W-1:0]                            dr_c0;
  logic [BANK_W-1:0]                            dr_b0;
  logic [RID_W-1:0]                             dr_rid;
  logic [LINK_W-1:0]                            dr_ilink;
  logic [CHAN_W-1:0]                            dr_chan;
  logic [QID_W-1:0]                             dr_queue;
  logic                                         dr_drain;
  logic                                         dr_silent;
  logic [NUM_DESC-1:0]                          desc_aborted;

  // credits, frees and busy queues
  logic [2:0][31:0]                             cr_nonzero;
  logic [2:0][31:0]                             cr_multiple;
  logic [NUM_LINKS-1:0][31:0]                   link_cr_nonzero;
  logic [NUM_LINKS-1:0][31:0]                   link_cr_multiple;
  logic [NUM_LINKS-1:0]                         sp_valid;
  logic [NUM_LINKS-1:0][CHAN_W-1:0]             sp_chan;
  logic [NUM_LINKS-1:0]                         df_valid;
  logic [NUM_LINKS-1:0][DESC_W-1:0]             df_desc;
  logic [NUM_LINKS-1:0]                         cf_valid;
  logic [NUM_LINKS-1:0][QID_W-1:0]              cf_queue;
  logic [NUM_LINKS-1:0][NUM_QUEUES-1:0]         busy;
  logic [NUM_LINKS-1:0]                         df_silent;
  logic [NUM_LINKS-1:0]                         link_down;
  logic [NUM_LINKS-1:0]                         gb_req;
  logic [NUM_LINKS-1:0][QID_W-1:0]              gb_queue;
  logic [NUM_LINKS-1:0][DESC_W-1:0]             gb_desc;
  logic [NUM_LINKS-1:0]                         gb_ack;
  logic [NUM_LINKS-1:0]                         gb_pending;
  logic [NUM_LINKS-1:0]                         rf_valid;
  logic [NUM_LINKS-1:0][CHAN_W-1:0]             rf_chan;
  logic [NUM_LINKS-1:0]                         eg_hold;
  logic [NUM_LINKS-1:0]                         eg_flush;
  logic [NUM_LINKS-1:0]                         eg_started;
  logic [NUM_LINKS-1:0]                         eg_quiet;

  // own feedback
  logic [1:0]                                   fb_start;
  logic [8:0]                                   fb_share;
  logic [CHAN_W-1:0]                            fb_channel;
  logic [1:0][31:0]                             fb_mask;
  logic [NUM_LINKS-1:0]                         link_fb_start;
  logic [NUM_LINKS-1:0][31:0]                   link_fb_mask;

  // scheduler to formatter
  logic [NUM_LINKS-1:0]                         eg_begin;
  logic [NUM_LINKS-1:0]                         eg_drop;
  logic [NUM_LINKS-1:0][RID_W-1:0]              eg_rid;
  logic [NUM_LINKS-1:0][CHAN_W-1:0]             eg_chan;
  logic [NUM_LINKS-1:0][10:0]                   eg_drop_words;
  logic [NUM_LINKS-1:0]                         eg_end;
  logic [NUM_LINKS-1:0][14:0]                   eg_length;
  logic [NUM_LINKS-1:0]                         eg_full_valid;
  logic [NUM_LINKS-1:0][10:0]                   eg_full;
  logic [NUM_LINKS-1:0]                         eg_free;
  logic [NUM_LINKS-1:0]                         eg_packet_free;

  // register bus
  logic                                         reg_valid;
  logic                                         reg_write;
  logic [15:2]                                  reg_addr;
  logic [31:0]                                  reg_wdata;
  logic                                         reg_ready;
  logic [31:0]                                  reg_rdata;
  logic                                         lookup_ready;
  logic [31:0]                                  lookup_rdata;
  logic                                         queue_ready;
  logic [31:0]                                  queue_rdata;
  logic                                         decode_ready;
  logic [31:0]                                  decode_rdata;
  logic                                         irq;

  // control
  bap_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .clk           (core_clk),
    .rst           (rst[RST_AHB]),
    .irq           (irq),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready),
    .reg_rdata     (reg_rdata)
  );

  bap_regs u_regs (
    .clk       (core_clk),
    .rst       (rst[RST_AHB]),
    .reg_valid (reg_valid),
    .reg_addr  (reg_addr),
    .reg_ready (decode_ready),
    .reg_rdata (decode_rdata)
  );

  assign reg_ready = lookup_ready | queue_ready | decode_ready;
  assign reg_rdata = lookup_rdata | queue_rdata | decode_rdata;

  // ingress
  bap_ingress #(
    .LINK (0)
  ) u_ingress0 (
    .clk          (core_clk),
    .rst          (rst[RST_INGRESS + 0]),
    .scan_en      (scan_en),

    .rx_tdata     (rx0_tdata),
    .rx_tkeep     (rx0_tkeep),
    .rx_tlast     (rx0_tlast),
    .rx_tuser     (rx0_tuser),
    .rx_tvalid    (rx0_tvalid),
    .rx_tready    (rx0_tready),

    .lk_req       (lk_req[0]),
    .lk_rid       (lk_rid[0]),
    .lk_set       (lk_set[0]),
    .lk_chan      (lk_chan[0]),
    .lk_c0        (lk_c0[0]),
    .lk_b0        (lk_b0[0]),
    .lk_c0_valid  (lk_c0_valid[0]),
    .lk_gnt       (lk_gnt[0]),
    .adm_valid    (adm_valid[0]),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),

    .ev_ctrl      (ev_ctrl[0]),
    .ev_malformed (ev_malformed[0]),
    .fb_valid     (fb_valid[0]),
    .fb_chan      (fb_chan[0]),
    .fb_cells     (fb_cells[0]),
    .rlf_down     (rlf_down[0]),
    .rlf_up       (rlf_up[0]),

    .wr_bank_req  (wr_bank_req[0]),
    .wr_bank_urgent (wr_bank_urgent[0]),
    .wr_row       (wr_row[0]),
    .wr_data      (wr_data[0]),
    .wr_gnt       (wr_gnt[0]),
    .lw_req       (lw_req[0]),
    .lw_cell      (lw_cell[0]),
    .lw_entry     (lw_entry[0]),
    .lw_gnt       (lw_gnt[0]),
    .al_req       (al_req[0]),
    .al_started   (al_started[0]),
    .al_replace   (al_replace[0]),
    .al_gnt       (al_gnt[0]),
    .al_cell      (al_cell),
    .al_abort     (al_abort[0]),
    .pk_begin     (pk_begin[0]),
    .pk_c0        (pk_c0[0]),
    .pk_end       (pk_end[0]),

    .ip_active    (ip_active[0]),
    .ip_desc      (ip_desc[0]),
    .ip_words     (ip_words[0]),
    .ip_started   (ip_started[0]),
    .st_req       (start_req[0]),
    .st_gnt       (start_gnt[0]),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

  bap_ingress #(
    .LINK (1)
  ) u_ingress1 (
    .clk          (core_clk),
    .rst          (rst[RST_INGRESS + 1]),
    .scan_en      (scan_en),

    .rx_tdata     (rx1_tdata),
    .rx_tkeep     (rx1_tkeep),
    .rx_tlast     (rx1_tlast),
    .rx_tuser     (rx1_tuser),
    .rx_tvalid    (rx1_tvalid),
    .rx_tready    (rx1_tready),

    .lk_req       (lk_req[1]),
    .lk_rid       (lk_rid[1]),
    .lk_set       (lk_set[1]),
    .lk_chan      (lk_chan[1]),
    .lk_c0        (lk_c0[1]),
    .lk_b0        (lk_b0[1]),
    .lk_c0_valid  (lk_c0_valid[1]),
    .lk_gnt       (lk_gnt[1]),
    .adm_valid    (adm_valid[1]),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),

    .ev_ctrl      (ev_ctrl[1]),
    .ev_malformed (ev_malformed[1]),
    .fb_valid     (fb_valid[1]),
    .fb_chan      (fb_chan[1]),
    .fb_cells     (fb_cells[1]),
    .rlf_down     (rlf_down[1]),
    .rlf_up       (rlf_up[1]),

    .wr_bank_req  (wr_bank_req[1]),
    .wr_bank_urgent (wr_bank_urgent[1]),
    .wr_row       (wr_row[1]),
    .wr_data      (wr_data[1]),
    .wr_gnt       (wr_gnt[1]),
    .lw_req       (lw_req[1]),
    .lw_cell      (lw_cell[1]),
    .lw_entry     (lw_entry[1]),
    .lw_gnt       (lw_gnt[1]),
    .al_req       (al_req[1]),
    .al_started   (al_started[1]),
    .al_replace   (al_replace[1]),
    .al_gnt       (al_gnt[1]),
    .al_cell      (al_cell),
    .al_abort     (al_abort[1]),
    .pk_begin     (pk_begin[1]),
    .pk_c0        (pk_c0[1]),
    .pk_end       (pk_end[1]),

    .ip_active    (ip_active[1]),
    .ip_desc      (ip_desc[1]),
    .ip_words     (ip_words[1]),
    .ip_started   (ip_started[1]),
    .st_req       (start_req[1]),
    .st_gnt       (start_gnt[1]),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

  bap_ingress #(
    .LINK (2)
  ) u_ingress2 (
    .clk          (core_clk),
    .rst          (rst[RST_INGRESS + 2]),
    .scan_en      (scan_en),

    .rx_tdata     (rx2_tdata),
    .rx_tkeep     (rx2_tkeep),
    .rx_tlast     (rx2_tlast),
    .rx_tuser     (rx2_tuser),
    .rx_tvalid    (rx2_tvalid),
    .rx_tready    (rx2_tready),

    .lk_req       (lk_req[2]),
    .lk_rid       (lk_rid[2]),
    .lk_set       (lk_set[2]),
    .lk_chan      (lk_chan[2]),
    .lk_c0        (lk_c0[2]),
    .lk_b0        (lk_b0[2]),
    .lk_c0_valid  (lk_c0_valid[2]),
    .lk_gnt       (lk_gnt[2]),
    .adm_valid    (adm_valid[2]),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),

    .ev_ctrl      (ev_ctrl[2]),
    .ev_malformed (ev_malformed[2]),
    .fb_valid     (fb_valid[2]),
    .fb_chan      (fb_chan[2]),
    .fb_cells     (fb_cells[2]),
    .rlf_down     (rlf_down[2]),
    .rlf_up       (rlf_up[2]),

    .wr_bank_req  (wr_bank_req[2]),
    .wr_bank_urgent (wr_bank_urgent[2]),
    .wr_row       (wr_row[2]),
    .wr_data      (wr_data[2]),
    .wr_gnt       (wr_gnt[2]),
    .lw_req       (lw_req[2]),
    .lw_cell      (lw_cell[2]),
    .lw_entry     (lw_entry[2]),
    .lw_gnt       (lw_gnt[2]),
    .al_req       (al_req[2]),
    .al_started   (al_started[2]),
    .al_replace   (al_replace[2]),
    .al_gnt       (al_gnt[2]),
    .al_cell      (al_cell),
    .al_abort     (al_abort[2]),
    .pk_begin     (pk_begin[2]),
    .pk_c0        (pk_c0[2]),
    .pk_end       (pk_end[2]),

    .ip_active    (ip_active[2]),
    .ip_desc      (ip_desc[2]),
    .ip_words     (ip_words[2]),
    .ip_started   (ip_started[2]),
    .st_req       (start_req[2]),
    .st_gnt       (start_gnt[2]),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

  bap_ingress #(
    .LINK (3)
  ) u_ingress3 (
    .clk          (core_clk),
    .rst          (rst[RST_INGRESS + 3]),
    .scan_en      (scan_en),

    .rx_tdata     (rx3_tdata),
    .rx_tkeep     (rx3_tkeep),
    .rx_tlast     (rx3_tlast),
    .rx_tuser     (rx3_tuser),
    .rx_tvalid    (rx3_tvalid),
    .rx_tready    (rx3_tready),

    .lk_req       (lk_req[3]),
    .lk_rid       (lk_rid[3]),
    .lk_set       (lk_set[3]),
    .lk_chan      (lk_chan[3]),
    .lk_c0        (lk_c0[3]),
    .lk_b0        (lk_b0[3]),
    .lk_c0_valid  (lk_c0_valid[3]),
    .lk_gnt       (lk_gnt[3]),
    .adm_valid    (adm_valid[3]),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),

    .ev_ctrl      (ev_ctrl[3]),
    .ev_malformed (ev_malformed[3]),
    .fb_valid     (fb_valid[3]),
    .fb_chan      (fb_chan[3]),
    .fb_cells     (fb_cells[3]),
    .rlf_down     (rlf_down[3]),
    .rlf_up       (rlf_up[3]),

    .wr_bank_req  (wr_bank_req[3]),
    .wr_bank_urgent (wr_bank_urgent[3]),
    .wr_row       (wr_row[3]),
    .wr_data      (wr_data[3]),
    .wr_gnt       (wr_gnt[3]),
    .lw_req       (lw_req[3]),
    .lw_cell      (lw_cell[3]),
    .lw_entry     (lw_entry[3]),
    .lw_gnt       (lw_gnt[3]),
    .al_req       (al_req[3]),
    .al_started   (al_started[3]),
    .al_replace   (al_replace[3]),
    .al_gnt       (al_gnt[3]),
    .al_cell      (al_cell),
    .al_abort     (al_abort[3]),
    .pk_begin     (pk_begin[3]),
    .pk_c0        (pk_c0[3]),
    .pk_end       (pk_end[3]),

    .ip_active    (ip_active[3]),
    .ip_desc      (ip_desc[3]),
    .ip_words     (ip_words[3]),
    .ip_started   (ip_started[3]),
    .st_req       (start_req[3]),
    .st_gnt       (start_gnt[3]),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

  bap_ingress #(
    .LINK (4)
  ) u_ingress4 (
    .clk          (core_clk),
    .rst          (rst[RST_INGRESS + 4]),
    .scan_en      (scan_en),

    .rx_tdata     (rx4_tdata),
    .rx_tkeep     (rx4_tkeep),
    .rx_tlast     (rx4_tlast),
    .rx_tuser     (rx4_tuser),
    .rx_tvalid    (rx4_tvalid),
    .rx_tready    (rx4_tready),

    .lk_req       (lk_req[4]),
    .lk_rid       (lk_rid[4]),
    .lk_set       (lk_set[4]),
    .lk_chan      (lk_chan[4]),
    .lk_c0        (lk_c0[4]),
    .lk_b0        (lk_b0[4]),
    .lk_c0_valid  (lk_c0_valid[4]),
    .lk_gnt       (lk_gnt[4]),
    .adm_valid    (adm_valid[4]),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),

    .ev_ctrl      (ev_ctrl[4]),
    .ev_malformed (ev_malformed[4]),
    .fb_valid     (fb_valid[4]),
    .fb_chan      (fb_chan[4]),
    .fb_cells     (fb_cells[4]),
    .rlf_down     (rlf_down[4]),
    .rlf_up       (rlf_up[4]),

    .wr_bank_req  (wr_bank_req[4]),
    .wr_bank_urgent (wr_bank_urgent[4]),
    .wr_row       (wr_row[4]),
    .wr_data      (wr_data[4]),
    .wr_gnt       (wr_gnt[4]),
    .lw_req       (lw_req[4]),
    .lw_cell      (lw_cell[4]),
    .lw_entry     (lw_entry[4]),
    .lw_gnt       (lw_gnt[4]),
    .al_req       (al_req[4]),
    .al_started   (al_started[4]),
    .al_replace   (al_replace[4]),
    .al_gnt       (al_gnt[4]),
    .al_cell      (al_cell),
    .al_abort     (al_abort[4]),
    .pk_begin     (pk_begin[4]),
    .pk_c0        (pk_c0[4]),
    .pk_end       (pk_end[4]),

    .ip_active    (ip_active[4]),
    .ip_desc      (ip_desc[4]),
    .ip_words     (ip_words[4]),
    .ip_started   (ip_started[4]),
    .st_req       (start_req[4]),
    .st_gnt       (start_gnt[4]),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

  bap_ingress #(
    .LINK (5)
  ) u_ingress5 (
    .clk          (core_clk),
    .rst          (rst[RST_INGRESS + 5]),
    .scan_en      (scan_en),

    .rx_tdata     (rx5_tdata),
    .rx_tkeep     (rx5_tkeep),
    .rx_tlast     (rx5_tlast),
    .rx_tuser     (rx5_tuser),
    .rx_tvalid    (rx5_tvalid),
    .rx_tready    (rx5_tready),

    .lk_req       (lk_req[5]),
    .lk_rid       (lk_rid[5]),
    .lk_set       (lk_set[5]),
    .lk_chan      (lk_chan[5]),
    .lk_c0        (lk_c0[5]),
    .lk_b0        (lk_b0[5]),
    .lk_c0_valid  (lk_c0_valid[5]),
    .lk_gnt       (lk_gnt[5]),
    .adm_valid    (adm_valid[5]),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),

    .ev_ctrl      (ev_ctrl[5]),
    .ev_malformed (ev_malformed[5]),
    .fb_valid     (fb_valid[5]),
    .fb_chan      (fb_chan[5]),
    .fb_cells     (fb_cells[5]),
    .rlf_down     (rlf_down[5]),
    .rlf_up       (rlf_up[5]),

    .wr_bank_req  (wr_bank_req[5]),
    .wr_bank_urgent (wr_bank_urgent[5]),
    .wr_row       (wr_row[5]),
    .wr_data      (wr_data[5]),
    .wr_gnt       (wr_gnt[5]),
    .lw_req       (lw_req[5]),
    .lw_cell      (lw_cell[5]),
    .lw_entry     (lw_entry[5]),
    .lw_gnt       (lw_gnt[5]),
    .al_req       (al_req[5]),
    .al_started   (al_started[5]),
    .al_replace   (al_replace[5]),
    .al_gnt       (al_gnt[5]),
    .al_cell      (al_cell),
    .al_abort     (al_abort[5]),
    .pk_begin     (pk_begin[5]),
    .pk_c0        (pk_c0[5]),
    .pk_end       (pk_end[5]),

    .ip_active    (ip_active[5]),
    .ip_desc      (ip_desc[5]),
    .ip_words     (ip_words[5]),
    .ip_started   (ip_started[5]),
    .st_req       (start_req[5]),
    .st_gnt       (start_gnt[5]),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

  // lookup
  bap_lookup u_lookup (
    .clk          (core_clk),
    .rst          (rst[RST_LOOKUP]),
    .lk_req       (lk_req),
    .lk_rid       (lk_rid),
    .lk_set       (lk_set),
    .lk_chan      (lk_chan),
    .lk_c0        (lk_c0),
    .lk_b0        (lk_b0),
    .lk_c0_valid  (lk_c0_valid),
    .lk_gnt       (lk_gnt),
    .own_addr     (own_addr),
    .lr_valid     (route_valid),
    .lr_link      (route_link),
    .lr_hit       (route_hit),
    .lr_queue     (route_queue),
    .lr_nexthop   (route_nexthop),
    .lr_alt       (route_alt),
    .lr_alt_valid (route_alt_valid),
    .lr_rid       (route_rid),
    .lr_c0        (route_c0),
    .lr_b0        (route_b0),
    .lr_c0_valid  (route_c0_valid),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ready    (lookup_ready),
    .reg_rdata    (lookup_rdata)
  );

  // buffer
  bap_bufmgr u_bufmgr (
    .clk           (core_clk),
    .rst           (rst[RST_BUFMGR]),
    .scan_en       (scan_en),
    .wr_bank_req   (wr_bank_req),
    .wr_bank_urgent (wr_bank_urgent),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_gnt        (wr_gnt),
    .lw_req        (lw_req),
    .lw_cell       (lw_cell),
    .lw_entry      (lw_entry),
    .lw_gnt        (lw_gnt),
    .al_req        (al_req),
    .al_started    (al_started),
    .al_replace    (al_replace),
    .al_gnt        (al_gnt),
    .al_abort      (al_abort),
    .al_cell       (al_cell),
    .pk_begin      (pk_begin),
    .pk_c0         (pk_c0),
    .pk_end        (pk_end),
    .ip_active     (ip_active),
    .ip_started    (ip_started),
    .st_req        (start_req),
    .st_gnt        (start_gnt),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_drain      (rd_drain),
    .rd_urgent     (rd_urgent),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .lr_req        (link_rd_req),
    .lr_cell       (link_rd_cell),
    .lr_gnt        (link_rd_gnt),
    .lr_valid      (link_rd_valid),
    .lr_entry      (link_rd_entry),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .free_source   (free_source),
    .free_cells    (free_cells),
    .al_event      (al_event),
    .al_event_link (al_event_link),
    .ab_valid      (ab_valid),
    .ab_link       (ab_link),
    .ab_cells      (ab_cells)
  );

  // queues
  bap_qmgr #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_qmgr (
    .clk           (core_clk),
    .rst           (rst[RST_QMGR]),
    .lr_valid      (route_valid),
    .lr_link       (route_link),
    .lr_hit        (route_hit),
    .lr_queue      (route_queue),
    .lr_nexthop    (route_nexthop),
    .lr_alt        (route_alt),
    .lr_alt_valid  (route_alt_valid),
    .lr_rid        (route_rid),
    .lr_c0         (route_c0),
    .lr_b0         (route_b0),
    .lr_c0_valid   (route_c0_valid),
    .adm_valid     (adm_valid),
    .adm_accept    (adm_accept),
    .adm_desc      (adm_desc),
    .ev_ctrl       (ev_ctrl),
    .ev_malformed  (ev_malformed),
    .fb_valid      (fb_valid),
    .fb_chan       (fb_chan),
    .fb_cells      (fb_cells),
    .rlf_down      (rlf_down),
    .rlf_up        (rlf_up),
    .free_cells    (free_cells),
    .al_event      (al_event),
    .al_event_link (al_event_link),
    .ab_valid      (ab_valid),
    .ab_link       (ab_link),
    .ab_cells      (ab_cells),
    .own_addr      (own_addr),
    .irq           (irq),
    .qe_valid      (qe_valid),
    .qe_remap      (qe_remap),
    .qe_link       (qe_link),
    .qe_wait       (qe_wait),
    .dq_req        (dq_req),
    .dq_queue      (dq_queue),
    .push_ok       (push_ok),
    .dr_valid      (dr_valid),
    .dr_link       (dr_link),
    .dr_accept     (dr_accept),
    .dr_push       (dr_push),
    .dr_desc       (dr_desc),
    .dr_c0         (dr_c0),
    .dr_b0         (dr_b0),
    .dr_rid        (dr_rid),
    .dr_ilink      (dr_ilink),
    .dr_chan       (dr_chan),
    .dr_queue      (dr_queue),
    .dr_drain      (dr_drain),
    .dr_silent     (dr_silent),
    .desc_aborted  (desc_aborted),
    .cr_nonzero    (cr_nonzero),
    .cr_multiple   (cr_multiple),
    .sp_valid      (sp_valid),
    .sp_chan       (sp_chan),
    .df_valid      (df_valid),
    .df_desc       (df_desc),
    .df_silent     (df_silent),
    .cf_valid      (cf_valid),
    .cf_queue      (cf_queue),
    .busy          (busy),
    .link_down     (link_down),
    .gb_req        (gb_req),
    .gb_queue      (gb_queue),
    .gb_desc       (gb_desc),
    .gb_ack        (gb_ack),
    .gb_pending    (gb_pending),
    .rf_valid      (rf_valid),
    .rf_chan       (rf_chan),
    .fb_start      (fb_start),
    .fb_share      (fb_share),
    .fb_channel    (fb_channel),
    .fb_mask       (fb_mask),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ready     (queue_ready),
    .reg_rdata     (queue_rdata)
  );

  // credits exist on the child links, own feedback on the parent links
  assign link_cr_nonzero = {32'b0, cr_nonzero, 64'b0};
  assign link_cr_multiple = {32'b0, cr_multiple, 64'b0};
  assign link_fb_start = {4'b0, fb_start};
  assign link_fb_mask = {128'b0, fb_mask};

  // egress
  bap_egress_sched #(
    .LINK (0),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched0 (
    .clk            (core_clk),
    .rst            (rst[RST_SCHED + 0]),

    .rd_req         (rd_req[0]),
    .rd_bank        (rd_bank[0]),
    .rd_row         (rd_row[0]),
    .rd_drain       (rd_drain[0]),
    .rd_urgent      (rd_urgent[0]),
    .rd_gnt         (rd_gnt[0]),
    .lr_req         (link_rd_req[0]),
    .lr_cell        (link_rd_cell[0]),
    .lr_gnt         (link_rd_gnt[0]),
    .lr_valid       (link_rd_valid[0]),
    .lr_entry       (link_rd_entry),
    .free_valid     (free_valid[0]),
    .free_cell      (free_cell[0]),
    .free_source    (free_source[0]),

    .st_valid       (st_valid[0]),
    .st_link        (st_link[0]),
    .st_desc        (st_desc[0]),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),

    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (dq_req[0]),
    .dq_queue       (dq_queue[0]),
    .push_ok        (push_ok[0]),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (link_cr_nonzero[0]),
    .cr_multiple    (link_cr_multiple[0]),
    .sp_valid       (sp_valid[0]),
    .sp_chan        (sp_chan[0]),
    .df_valid       (df_valid[0]),
    .df_desc        (df_desc[0]),
    .df_silent      (df_silent[0]),
    .cf_valid       (cf_valid[0]),
    .cf_queue       (cf_queue[0]),
    .busy           (busy[0]),
    .link_down      (link_down[0]),
    .gb_req         (gb_req[0]),
    .gb_queue       (gb_queue[0]),
    .gb_desc        (gb_desc[0]),
    .gb_ack         (gb_ack[0]),
    .gb_pending     (gb_pending[0]),
    .rf_valid       (rf_valid[0]),
    .rf_chan        (rf_chan[0]),

    .eg_begin       (eg_begin[0]),
    .eg_drop        (eg_drop[0]),
    .eg_rid         (eg_rid[0]),
    .eg_chan        (eg_chan[0]),
    .eg_drop_words  (eg_drop_words[0]),
    .eg_end         (eg_end[0]),
    .eg_length      (eg_length[0]),
    .eg_full_valid  (eg_full_valid[0]),
    .eg_full        (eg_full[0]),
    .eg_free        (eg_free[0]),
    .eg_packet_free (eg_packet_free[0]),
    .eg_hold        (eg_hold[0]),
    .eg_flush       (eg_flush[0]),
    .eg_started     (eg_started[0]),
    .eg_quiet       (eg_quiet[0])
  );

  bap_egress #(
    .LINK (0)
  ) u_egress0 (
    .clk            (core_clk),
    .rst            (rst[RST_EGRESS + 0]),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),

    .tx_tdata       (tx0_tdata),
    .tx_tkeep       (tx0_tkeep),
    .tx_tlast       (tx0_tlast),
    .tx_tuser       (tx0_tuser),
    .tx_tvalid      (tx0_tvalid),
    .tx_tready      (tx0_tready),

    .eg_begin       (eg_begin[0]),
    .eg_drop        (eg_drop[0]),
    .eg_rid         (eg_rid[0]),
    .eg_chan        (eg_chan[0]),
    .eg_drop_words  (eg_drop_words[0]),
    .eg_end         (eg_end[0]),
    .eg_length      (eg_length[0]),
    .eg_full_valid  (eg_full_valid[0]),
    .eg_full        (eg_full[0]),
    .eg_free        (eg_free[0]),
    .eg_packet_free (eg_packet_free[0]),
    .eg_hold        (eg_hold[0]),
    .eg_flush       (eg_flush[0]),
    .eg_started     (eg_started[0]),
    .eg_quiet       (eg_quiet[0]),

    .fb_start       (link_fb_start[0]),
    .fb_share       (fb_share),
    .fb_channel     (fb_channel),
    .fb_mask        (link_fb_mask[0])
  );

  bap_egress_sched #(
    .LINK (1),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched1 (
    .clk            (core_clk),
    .rst            (rst[RST_SCHED + 1]),

    .rd_req         (rd_req[1]),
    .rd_bank        (rd_bank[1]),
    .rd_row         (rd_row[1]),
    .rd_drain       (rd_drain[1]),
    .rd_urgent      (rd_urgent[1]),
    .rd_gnt         (rd_gnt[1]),
    .lr_req         (link_rd_req[1]),
    .lr_cell        (link_rd_cell[1]),
    .lr_gnt         (link_rd_gnt[1]),
    .lr_valid       (link_rd_valid[1]),
    .lr_entry       (link_rd_entry),
    .free_valid     (free_valid[1]),
    .free_cell      (free_cell[1]),
    .free_source    (free_source[1]),

    .st_valid       (st_valid[1]),
    .st_link        (st_link[1]),
    .st_desc        (st_desc[1]),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),

    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (dq_req[1]),
    .dq_queue       (dq_queue[1]),
    .push_ok        (push_ok[1]),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (link_cr_nonzero[1]),
    .cr_multiple    (link_cr_multiple[1]),
    .sp_valid       (sp_valid[1]),
    .sp_chan        (sp_chan[1]),
    .df_valid       (df_valid[1]),
    .df_desc        (df_desc[1]),
    .df_silent      (df_silent[1]),
    .cf_valid       (cf_valid[1]),
    .cf_queue       (cf_queue[1]),
    .busy           (busy[1]),
    .link_down      (link_down[1]),
    .gb_req         (gb_req[1]),
    .gb_queue       (gb_queue[1]),
    .gb_desc        (gb_desc[1]),
    .gb_ack         (gb_ack[1]),
    .gb_pending     (gb_pending[1]),
    .rf_valid       (rf_valid[1]),
    .rf_chan        (rf_chan[1]),

    .eg_begin       (eg_begin[1]),
    .eg_drop        (eg_drop[1]),
    .eg_rid         (eg_rid[1]),
    .eg_chan        (eg_chan[1]),
    .eg_drop_words  (eg_drop_words[1]),
    .eg_end         (eg_end[1]),
    .eg_length      (eg_length[1]),
    .eg_full_valid  (eg_full_valid[1]),
    .eg_full        (eg_full[1]),
    .eg_free        (eg_free[1]),
    .eg_packet_free (eg_packet_free[1]),
    .eg_hold        (eg_hold[1]),
    .eg_flush       (eg_flush[1]),
    .eg_started     (eg_started[1]),
    .eg_quiet       (eg_quiet[1])
  );

  bap_egress #(
    .LINK (1)
  ) u_egress1 (
    .clk            (core_clk),
    .rst            (rst[RST_EGRESS + 1]),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),

    .tx_tdata       (tx1_tdata),
    .tx_tkeep       (tx1_tkeep),
    .tx_tlast       (tx1_tlast),
    .tx_tuser       (tx1_tuser),
    .tx_tvalid      (tx1_tvalid),
    .tx_tready      (tx1_tready),

    .eg_begin       (eg_begin[1]),
    .eg_drop        (eg_drop[1]),
    .eg_rid         (eg_rid[1]),
    .eg_chan        (eg_chan[1]),
    .eg_drop_words  (eg_drop_words[1]),
    .eg_end         (eg_end[1]),
    .eg_length      (eg_length[1]),
    .eg_full_valid  (eg_full_valid[1]),
    .eg_full        (eg_full[1]),
    .eg_free        (eg_free[1]),
    .eg_packet_free (eg_packet_free[1]),
    .eg_hold        (eg_hold[1]),
    .eg_flush       (eg_flush[1]),
    .eg_started     (eg_started[1]),
    .eg_quiet       (eg_quiet[1]),

    .fb_start       (link_fb_start[1]),
    .fb_share       (fb_share),
    .fb_channel     (fb_channel),
    .fb_mask        (link_fb_mask[1])
  );

  bap_egress_sched #(
    .LINK (2),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched2 (
    .clk            (core_clk),
    .rst            (rst[RST_SCHED + 2]),

    .rd_req         (rd_req[2]),
    .rd_bank        (rd_bank[2]),
    .rd_row         (rd_row[2]),
    .rd_drain       (rd_drain[2]),
    .rd_urgent      (rd_urgent[2]),
    .rd_gnt         (rd_gnt[2]),
    .lr_req         (link_rd_req[2]),
    .lr_cell        (link_rd_cell[2]),
    .lr_gnt         (link_rd_gnt[2]),
    .lr_valid       (link_rd_valid[2]),
    .lr_entry       (link_rd_entry),
    .free_valid     (free_valid[2]),
    .free_cell      (free_cell[2]),
    .free_source    (free_source[2]),

    .st_valid       (st_valid[2]),
    .st_link        (st_link[2]),
    .st_desc        (st_desc[2]),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),

    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (dq_req[2]),
    .dq_queue       (dq_queue[2]),
    .push_ok        (push_ok[2]),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (link_cr_nonzero[2]),
    .cr_multiple    (link_cr_multiple[2]),
    .sp_valid       (sp_valid[2]),
    .sp_chan        (sp_chan[2]),
    .df_valid       (df_valid[2]),
    .df_desc        (df_desc[2]),
    .df_silent      (df_silent[2]),
    .cf_valid       (cf_valid[2]),
    .cf_queue       (cf_queue[2]),
    .busy           (busy[2]),
    .link_down      (link_down[2]),
    .gb_req         (gb_req[2]),
    .gb_queue       (gb_queue[2]),
    .gb_desc        (gb_desc[2]),
    .gb_ack         (gb_ack[2]),
    .gb_pending     (gb_pending[2]),
    .rf_valid       (rf_valid[2]),
    .rf_chan        (rf_chan[2]),

    .eg_begin       (eg_begin[2]),
    .eg_drop        (eg_drop[2]),
    .eg_rid         (eg_rid[2]),
    .eg_chan        (eg_chan[2]),
    .eg_drop_words  (eg_drop_words[2]),
    .eg_end         (eg_end[2]),
    .eg_length      (eg_length[2]),
    .eg_full_valid  (eg_full_valid[2]),
    .eg_full        (eg_full[2]),
    .eg_free        (eg_free[2]),
    .eg_packet_free (eg_packet_free[2]),
    .eg_hold        (eg_hold[2]),
    .eg_flush       (eg_flush[2]),
    .eg_started     (eg_started[2]),
    .eg_quiet       (eg_quiet[2])
  );

  bap_egress #(
    .LINK (2)
  ) u_egress2 (
    .clk            (core_clk),
    .rst            (rst[RST_EGRESS + 2]),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2]),

    .tx_tdata       (tx2_tdata),
    .tx_tkeep       (tx2_tkeep),
    .tx_tlast       (tx2_tlast),
    .tx_tuser       (tx2_tuser),
    .tx_tvalid      (tx2_tvalid),
    .tx_tready      (tx2_tready),

    .eg_begin       (eg_begin[2]),
    .eg_drop        (eg_drop[2]),
    .eg_rid         (eg_rid[2]),
    .eg_chan        (eg_chan[2]),
    .eg_drop_words  (eg_drop_words[2]),
    .eg_end         (eg_end[2]),
    .eg_length      (eg_length[2]),
    .eg_full_valid  (eg_full_valid[2]),
    .eg_full        (eg_full[2]),
    .eg_free        (eg_free[2]),
    .eg_packet_free (eg_packet_free[2]),
    .eg_hold        (eg_hold[2]),
    .eg_flush       (eg_flush[2]),
    .eg_started     (eg_started[2]),
    .eg_quiet       (eg_quiet[2]),

    .fb_start       (link_fb_start[2]),
    .fb_share       (fb_share),
    .fb_channel     (fb_channel),
    .fb_mask        (link_fb_mask[2])
  );

  bap_egress_sched #(
    .LINK (3),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched3 (
    .clk            (core_clk),
    .rst            (rst[RST_SCHED + 3]),

    .rd_req         (rd_req[3]),
    .rd_bank        (rd_bank[3]),
    .rd_row         (rd_row[3]),
    .rd_drain       (rd_drain[3]),
    .rd_urgent      (rd_urgent[3]),
    .rd_gnt         (rd_gnt[3]),
    .lr_req         (link_rd_req[3]),
    .lr_cell        (link_rd_cell[3]),
    .lr_gnt         (link_rd_gnt[3]),
    .lr_valid       (link_rd_valid[3]),
    .lr_entry       (link_rd_entry),
    .free_valid     (free_valid[3]),
    .free_cell      (free_cell[3]),
    .free_source    (free_source[3]),

    .st_valid       (st_valid[3]),
    .st_link        (st_link[3]),
    .st_desc        (st_desc[3]),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),

    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (dq_req[3]),
    .dq_queue       (dq_queue[3]),
    .push_ok        (push_ok[3]),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (link_cr_nonzero[3]),
    .cr_multiple    (link_cr_multiple[3]),
    .sp_valid       (sp_valid[3]),
    .sp_chan        (sp_chan[3]),
    .df_valid       (df_valid[3]),
    .df_desc        (df_desc[3]),
    .df_silent      (df_silent[3]),
    .cf_valid       (cf_valid[3]),
    .cf_queue       (cf_queue[3]),
    .busy           (busy[3]),
    .link_down      (link_down[3]),
    .gb_req         (gb_req[3]),
    .gb_queue       (gb_queue[3]),
    .gb_desc        (gb_desc[3]),
    .gb_ack         (gb_ack[3]),
    .gb_pending     (gb_pending[3]),
    .rf_valid       (rf_valid[3]),
    .rf_chan        (rf_chan[3]),

    .eg_begin       (eg_begin[3]),
    .eg_drop        (eg_drop[3]),
    .eg_rid         (eg_rid[3]),
    .eg_chan        (eg_chan[3]),
    .eg_drop_words  (eg_drop_words[3]),
    .eg_end         (eg_end[3]),
    .eg_length      (eg_length[3]),
    .eg_full_valid  (eg_full_valid[3]),
    .eg_full        (eg_full[3]),
    .eg_free        (eg_free[3]),
    .eg_packet_free (eg_packet_free[3]),
    .eg_hold        (eg_hold[3]),
    .eg_flush       (eg_flush[3]),
    .eg_started     (eg_started[3]),
    .eg_quiet       (eg_quiet[3])
  );

  bap_egress #(
    .LINK (3)
  ) u_egress3 (
    .clk            (core_clk),
    .rst            (rst[RST_EGRESS + 3]),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3]),

    .tx_tdata       (tx3_tdata),
    .tx_tkeep       (tx3_tkeep),
    .tx_tlast       (tx3_tlast),
    .tx_tuser       (tx3_tuser),
    .tx_tvalid      (tx3_tvalid),
    .tx_tready      (tx3_tready),

    .eg_begin       (eg_begin[3]),
    .eg_drop        (eg_drop[3]),
    .eg_rid         (eg_rid[3]),
    .eg_chan        (eg_chan[3]),
    .eg_drop_words  (eg_drop_words[3]),
    .eg_end         (eg_end[3]),
    .eg_length      (eg_length[3]),
    .eg_full_valid  (eg_full_valid[3]),
    .eg_full        (eg_full[3]),
    .eg_free        (eg_free[3]),
    .eg_packet_free (eg_packet_free[3]),
    .eg_hold        (eg_hold[3]),
    .eg_flush       (eg_flush[3]),
    .eg_started     (eg_started[3]),
    .eg_quiet       (eg_quiet[3]),

    .fb_start       (link_fb_start[3]),
    .fb_share       (fb_share),
    .fb_channel     (fb_channel),
    .fb_mask        (link_fb_mask[3])
  );

  bap_egress_sched #(
    .LINK (4),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched4 (
    .clk            (core_clk),
    .rst            (rst[RST_SCHED + 4]),

    .rd_req         (rd_req[4]),
    .rd_bank        (rd_bank[4]),
    .rd_row         (rd_row[4]),
    .rd_drain       (rd_drain[4]),
    .rd_urgent      (rd_urgent[4]),
    .rd_gnt         (rd_gnt[4]),
    .lr_req         (link_rd_req[4]),
    .lr_cell        (link_rd_cell[4]),
    .lr_gnt         (link_rd_gnt[4]),
    .lr_valid       (link_rd_valid[4]),
    .lr_entry       (link_rd_entry),
    .free_valid     (free_valid[4]),
    .free_cell      (free_cell[4]),
    .free_source    (free_source[4]),

    .st_valid       (st_valid[4]),
    .st_link        (st_link[4]),
    .st_desc        (st_desc[4]),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),

    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (dq_req[4]),
    .dq_queue       (dq_queue[4]),
    .push_ok        (push_ok[4]),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (link_cr_nonzero[4]),
    .cr_multiple    (link_cr_multiple[4]),
    .sp_valid       (sp_valid[4]),
    .sp_chan        (sp_chan[4]),
    .df_valid       (df_valid[4]),
    .df_desc        (df_desc[4]),
    .df_silent      (df_silent[4]),
    .cf_valid       (cf_valid[4]),
    .cf_queue       (cf_queue[4]),
    .busy           (busy[4]),
    .link_down      (link_down[4]),
    .gb_req         (gb_req[4]),
    .gb_queue       (gb_queue[4]),
    .gb_desc        (gb_desc[4]),
    .gb_ack         (gb_ack[4]),
    .gb_pending     (gb_pending[4]),
    .rf_valid       (rf_valid[4]),
    .rf_chan        (rf_chan[4]),

    .eg_begin       (eg_begin[4]),
    .eg_drop        (eg_drop[4]),
    .eg_rid         (eg_rid[4]),
    .eg_chan        (eg_chan[4]),
    .eg_drop_words  (eg_drop_words[4]),
    .eg_end         (eg_end[4]),
    .eg_length      (eg_length[4]),
    .eg_full_valid  (eg_full_valid[4]),
    .eg_full        (eg_full[4]),
    .eg_free        (eg_free[4]),
    .eg_packet_free (eg_packet_free[4]),
    .eg_hold        (eg_hold[4]),
    .eg_flush       (eg_flush[4]),
    .eg_started     (eg_started[4]),
    .eg_quiet       (eg_quiet[4])
  );

  bap_egress #(
    .LINK (4)
  ) u_egress4 (
    .clk            (core_clk),
    .rst            (rst[RST_EGRESS + 4]),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid[4]),
    .rd_data        (rd_data[4]),

    .tx_tdata       (tx4_tdata),
    .tx_tkeep       (tx4_tkeep),
    .tx_tlast       (tx4_tlast),
    .tx_tuser       (tx4_tuser),
    .tx_tvalid      (tx4_tvalid),
    .tx_tready      (tx4_tready),

    .eg_begin       (eg_begin[4]),
    .eg_drop        (eg_drop[4]),
    .eg_rid         (eg_rid[4]),
    .eg_chan        (eg_chan[4]),
    .eg_drop_words  (eg_drop_words[4]),
    .eg_end         (eg_end[4]),
    .eg_length      (eg_length[4]),
    .eg_full_valid  (eg_full_valid[4]),
    .eg_full        (eg_full[4]),
    .eg_free        (eg_free[4]),
    .eg_packet_free (eg_packet_free[4]),
    .eg_hold        (eg_hold[4]),
    .eg_flush       (eg_flush[4]),
    .eg_started     (eg_started[4]),
    .eg_quiet       (eg_quiet[4]),

    .fb_start       (link_fb_start[4]),
    .fb_share       (fb_share),
    .fb_channel     (fb_channel),
    .fb_mask        (link_fb_mask[4])
  );

  bap_egress_sched #(
    .LINK (5),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched5 (
    .clk            (core_clk),
    .rst            (rst[RST_SCHED + 5]),

    .rd_req         (rd_req[5]),
    .rd_bank        (rd_bank[5]),
    .rd_row         (rd_row[5]),
    .rd_drain       (rd_drain[5]),
    .rd_urgent      (rd_urgent[5]),
    .rd_gnt         (rd_gnt[5]),
    .lr_req         (link_rd_req[5]),
    .lr_cell        (link_rd_cell[5]),
    .lr_gnt         (link_rd_gnt[5]),
    .lr_valid       (link_rd_valid[5]),
    .lr_entry       (link_rd_entry),
    .free_valid     (free_valid[5]),
    .free_cell      (free_cell[5]),
    .free_source    (free_source[5]),

    .st_valid       (st_valid[5]),
    .st_link        (st_link[5]),
    .st_desc        (st_desc[5]),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),

    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (dq_req[5]),
    .dq_queue       (dq_queue[5]),
    .push_ok        (push_ok[5]),
    .dr_valid       (dr_valid),
    .dr_link        (dr_link),
    .dr_accept      (dr_accept),
    .dr_push        (dr_push),
    .dr_desc        (dr_desc),
    .dr_c0          (dr_c0),
    .dr_b0          (dr_b0),
    .dr_rid         (dr_rid),
    .dr_ilink       (dr_ilink),
    .dr_chan        (dr_chan),
    .dr_queue       (dr_queue),
    .dr_drain       (dr_drain),
    .dr_silent      (dr_silent),
    .desc_aborted   (desc_aborted),
    .cr_nonzero     (link_cr_nonzero[5]),
    .cr_multiple    (link_cr_multiple[5]),
    .sp_valid       (sp_valid[5]),
    .sp_chan        (sp_chan[5]),
    .df_valid       (df_valid[5]),
    .df_desc        (df_desc[5]),
    .df_silent      (df_silent[5]),
    .cf_valid       (cf_valid[5]),
    .cf_queue       (cf_queue[5]),
    .busy           (busy[5]),
    .link_down      (link_down[5]),
    .gb_req         (gb_req[5]),
    .gb_queue       (gb_queue[5]),
    .gb_desc        (gb_desc[5]),
    .gb_ack         (gb_ack[5]),
    .gb_pending     (gb_pending[5]),
    .rf_valid       (rf_valid[5]),
    .rf_chan        (rf_chan[5]),

    .eg_begin       (eg_begin[5]),
    .eg_drop        (eg_drop[5]),
    .eg_rid         (eg_rid[5]),
    .eg_chan        (eg_chan[5]),
    .eg_drop_words  (eg_drop_words[5]),
    .eg_end         (eg_end[5]),
    .eg_length      (eg_length[5]),
    .eg_full_valid  (eg_full_valid[5]),
    .eg_full        (eg_full[5]),
    .eg_free        (eg_free[5]),
    .eg_packet_free (eg_packet_free[5]),
    .eg_hold        (eg_hold[5]),
    .eg_flush       (eg_flush[5]),
    .eg_started     (eg_started[5]),
    .eg_quiet       (eg_quiet[5])
  );

  bap_egress #(
    .LINK (5)
  ) u_egress5 (
    .clk            (core_clk),
    .rst            (rst[RST_EGRESS + 5]),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid[5]),
    .rd_data        (rd_data[5]),

    .tx_tdata       (tx5_tdata),
    .tx_tkeep       (tx5_tkeep),
    .tx_tlast       (tx5_tlast),
    .tx_tuser       (tx5_tuser),
    .tx_tvalid      (tx5_tvalid),
    .tx_tready      (tx5_tready),

    .eg_begin       (eg_begin[5]),
    .eg_drop        (eg_drop[5]),
    .eg_rid         (eg_rid[5]),
    .eg_chan        (eg_chan[5]),
    .eg_drop_words  (eg_drop_words[5]),
    .eg_end         (eg_end[5]),
    .eg_length      (eg_length[5]),
    .eg_full_valid  (eg_full_valid[5]),
    .eg_full        (eg_full[5]),
    .eg_free        (eg_free[5]),
    .eg_packet_free (eg_packet_free[5]),
    .eg_hold        (eg_hold[5]),
    .eg_flush       (eg_flush[5]),
    .eg_started     (eg_started[5]),
    .eg_quiet       (eg_quiet[5]),

    .fb_start       (link_fb_start[5]),
    .fb_share       (fb_share),
    .fb_channel     (fb_channel),
    .fb_mask        (link_fb_mask[5])
  );

  // feedthrough
  bap_ft_pipe u_ft (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .ft_in_data   (ft_in_data),
    .ft_in_valid  (ft_in_valid),
    .ft_out_data  (ft_out_data),
    .ft_out_valid (ft_out_valid)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
