module sched_proof
  import bap_pkg::*;
#(
  parameter int LINK = 2,
  parameter int NUM_QUEUES = 24
) (
  input  logic                              clk,
  input  logic                              reset_request,

  input  logic                              rd_gnt,
  input  logic                              lr_gnt,
  input  logic                              lr_valid,
  input  logic [31:0]                       lr_entry,
  input  logic [NUM_LINKS-1:0]              ip_active,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]  ip_desc,
  input  logic [NUM_LINKS-1:0][WCNT_W-1:0]  ip_words,
  input  logic [NUM_LINKS-1:0]              ip_started,
  input  logic [NUM_QUEUES-1:0]             qe_valid,
  input  logic [NUM_QUEUES-1:0]             qe_remap,
  input  logic [NUM_QUEUES-1:0][LINK_W-1:0] qe_link,
  input  logic [NUM_LINKS-1:0]              qe_wait,
  input  logic                              dr_valid,
  input  logic [LINK_W-1:0]                 dr_link,
  input  logic                              dr_accept,
  input  logic                              dr_push,
  input  logic [DESC_W-1:0]                 dr_desc,
  input  logic [CELL_W-1:0]                 dr_c0,
  input  logic [BANK_W-1:0]                 dr_b0,
  input  logic [RID_W-1:0]                  dr_rid,
  input  logic [LINK_W-1:0]                 dr_ilink,
  input  logic [CHAN_W-1:0]                 dr_chan,
  input  logic [QID_W-1:0]                  dr_queue,
  input  logic                              dr_drain,
  input  logic                              dr_silent,
  input  logic [NUM_DESC-1:0]               desc_aborted,
  input  logic [31:0]                       cr_nonzero,
  input  logic [31:0]                       cr_multiple,
  input  logic                              link_down,
  input  logic                              gb_ack,
  input  logic                              eg_free,
  input  logic                              eg_packet_free,
  input  logic                              eg_started,
  input  logic                              eg_quiet
);

  // reset in the first cycle, and later whenever the solver asks for one
  logic first = 1'b1;
  logic rst;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign rst = first || reset_request;

  // the queue manager acknowledges only a give-back that is requested
  logic gb_req;

  always_comb begin
    if (!rst) begin
      assume (!gb_ack || gb_req);
    end
  end

  bap_egress_sched #(
    .LINK       (LINK),
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched (
    .clk            (clk),
    .rst            (rst),
    .rd_req         (),
    .rd_bank        (),
    .rd_row         (),
    .rd_drain       (),
    .rd_urgent      (),
    .rd_gnt         (rd_gnt),
    .lr_req         (),
    .lr_cell        (),
    .lr_gnt         (lr_gnt),
    .lr_valid       (lr_valid),
    .lr_entry       (lr_entry),
    .free_valid     (),
    .free_cell      (),
    .free_source    (),
    .st_valid       (),
    .st_link        (),
    .st_desc        (),
    .ip_active      (ip_active),
    .ip_desc        (ip_desc),
    .ip_words       (ip_words),
    .ip_started     (ip_started),
    .qe_valid       (qe_valid),
    .qe_remap       (qe_remap),
    .qe_link        (qe_link),
    .qe_wait        (qe_wait),
    .dq_req         (),
    .dq_queue       (),
    .push_ok        (),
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
    .cr_nonzero     (cr_nonzero),
    .cr_multiple    (cr_multiple),
    .sp_valid       (),
    .sp_chan        (),
    .df_valid       (),
    .df_desc        (),
    .df_silent      (),
    .cf_valid       (),
    .cf_queue       (),
    .busy           (),
    .link_down      (link_down),
    .gb_req         (gb_req),
    .gb_queue       (),
    .gb_desc        (),
    .gb_ack         (gb_ack),
    .gb_pending     (),
    .rf_valid       (),
    .rf_chan        (),
    .eg_begin       (),
    .eg_drop        (),
    .eg_rid         (),
    .eg_chan        (),
    .eg_drop_words  (),
    .eg_end         (),
    .eg_length      (),
    .eg_full_valid  (),
    .eg_full        (),
    .eg_free        (eg_free),
    .eg_packet_free (eg_packet_free),
    .eg_hold        (),
    .eg_flush       (),
    .eg_started     (eg_started),
    .eg_quiet       (eg_quiet)
  );

endmodule
