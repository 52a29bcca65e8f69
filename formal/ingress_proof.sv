module ingress_proof
  import bap_pkg::*;
#(
  parameter int LINK = 2
) (
  input  logic                              clk,
  input  logic                              reset_request,

  input  logic [63:0]                       rx_tdata,
  input  logic [7:0]                        rx_tkeep,
  input  logic                              rx_tlast,
  input  logic [CHAN_W-1:0]                 rx_tuser,
  input  logic                              rx_tvalid,
  input  logic                              lk_gnt,
  input  logic                              adm_valid,
  input  logic                              adm_accept,
  input  logic [DESC_W-1:0]                 adm_desc,
  input  logic                              wr_gnt,
  input  logic                              lw_gnt,
  input  logic                              al_gnt,
  input  logic [CELL_W-1:0]                 al_cell,
  input  logic                              al_abort,
  input  logic                              st_gnt,
  input  logic [NUM_LINKS-1:0]              st_valid,
  input  logic [NUM_LINKS-1:0][LINK_W-1:0]  st_link,
  input  logic [NUM_LINKS-1:0][DESC_W-1:0]  st_desc
);

  // reset in the first cycle, and later whenever the solver asks for one
  logic first = 1'b1;
  logic rst;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign rst = first || reset_request;

  bap_ingress #(
    .LINK (LINK)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tuser     (rx_tuser),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (),
    .lk_req       (),
    .lk_rid       (),
    .lk_set       (),
    .lk_chan      (),
    .lk_c0        (),
    .lk_b0        (),
    .lk_c0_valid  (),
    .lk_gnt       (lk_gnt),
    .adm_valid    (adm_valid),
    .adm_accept   (adm_accept),
    .adm_desc     (adm_desc),
    .ev_ctrl      (),
    .ev_malformed (),
    .fb_valid     (),
    .fb_chan      (),
    .fb_cells     (),
    .rlf_down     (),
    .rlf_up       (),
    .wr_bank_req  (),
    .wr_bank_urgent (),
    .wr_row       (),
    .wr_data      (),
    .wr_gnt       (wr_gnt),
    .lw_req       (),
    .lw_cell      (),
    .lw_entry     (),
    .lw_gnt       (lw_gnt),
    .al_req       (),
    .al_started   (),
    .al_replace   (),
    .al_gnt       (al_gnt),
    .al_cell      (al_cell),
    .al_abort     (al_abort),
    .pk_begin     (),
    .pk_c0        (),
    .pk_end       (),
    .ip_active    (),
    .ip_desc      (),
    .ip_words     (),
    .ip_started   (),
    .st_req       (),
    .st_gnt       (st_gnt),
    .st_valid     (st_valid),
    .st_link      (st_link),
    .st_desc      (st_desc)
  );

endmodule
