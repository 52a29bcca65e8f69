`define INGRESS(k) \
  logic [63:0] rx``k``_tdata = '0; \
  logic [7:0]  rx``k``_tkeep = '0; \
  logic        rx``k``_tlast = 1'b0; \
  logic [4:0]  rx``k``_tuser = '0; \
  logic        rx``k``_tvalid = 1'b0; \
  wire         rx``k``_tready;

`define EGRESS(k) \
  wire  [63:0] tx``k``_tdata; \
  wire  [7:0]  tx``k``_tkeep; \
  wire         tx``k``_tlast; \
  wire  [4:0]  tx``k``_tuser; \
  wire         tx``k``_tvalid; \
  logic        tx``k``_tready = 1'b1;

// every port of hornbill_bap, inputs idle
`define HORNBILL_PORTS \
  `INGRESS(0) `INGRESS(1) `INGRESS(2) `INGRESS(3) `INGRESS(4) `INGRESS(5) \
  `EGRESS(0) `EGRESS(1) `EGRESS(2) `EGRESS(3) `EGRESS(4) `EGRESS(5) \
  logic [511:0] ft_in_data = '0; \
  logic         ft_in_valid = 1'b0; \
  wire  [511:0] ft_out_data; \
  wire          ft_out_valid; \
  logic         ahb_hsel = 1'b0; \
  logic [15:0]  ahb_haddr = '0; \
  logic [1:0]   ahb_htrans = '0; \
  logic         ahb_hwrite = 1'b0; \
  logic [2:0]   ahb_hsize = 3'd2; \
  logic [31:0]  ahb_hwdata = '0; \
  logic         ahb_hready = 1'b1; \
  wire  [31:0]  ahb_hrdata; \
  wire          ahb_hreadyout; \
  wire          ahb_hresp; \
  wire          ahb_irq; \
  logic         core_clk = 1'b0; \
  logic         core_rst_n = 1'b1; \
  logic         hclk = 1'b0; \
  logic         hresetn = 1'b1; \
  logic         scan_en = 1'b0; \
  logic         test_mode = 1'b0; \
  logic [15:0]  scan_in = '0; \
  wire  [15:0]  scan_out;
