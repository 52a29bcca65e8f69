`timescale 1ns/1ps

interface bap_tb_if;

  // inputs change this long after the edge that the bench acts on, so that no
  // gated clock inside the design can see them in the same time step
  localparam real SKEW = 0.1;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hresetn_release = 1'b0;

  logic [63:0] rx_tdata [6] = '{default: '0};
  logic [7:0] rx_tkeep [6] = '{default: '0};
  logic rx_tlast [6] = '{default: 1'b0};
  logic [4:0] rx_tuser [6] = '{default: '0};
  logic rx_tvalid [6] = '{default: 1'b0};
  logic rx_tready [6];

  logic [63:0] tx_tdata [6];
  logic [7:0] tx_tkeep [6];
  logic tx_tlast [6];
  logic [4:0] tx_tuser [6];
  logic tx_tvalid [6];
  logic tx_tready [6] = '{default: 1'b1};

  logic [511:0] ft_in_data = '0;
  logic ft_in_valid = 1'b0;
  logic [511:0] ft_out_data;
  logic ft_out_valid;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic other_slave_wait = 1'b0;

  // values for the next cycle, set by the bench at the edge
  logic [63:0] rx_tdata_next [6] = '{default: '0};
  logic [7:0] rx_tkeep_next [6] = '{default: '0};
  logic rx_tlast_next [6] = '{default: 1'b0};
  logic [4:0] rx_tuser_next [6] = '{default: '0};
  logic rx_tvalid_next [6] = '{default: 1'b0};
  logic tx_tready_next [6] = '{default: 1'b1};
  logic [511:0] ft_in_data_next = '0;
  logic ft_in_valid_next = 1'b0;
  logic ahb_hsel_next = 1'b0;
  logic [15:0] ahb_haddr_next = '0;
  logic [1:0] ahb_htrans_next = 2'b00;
  logic ahb_hwrite_next = 1'b0;
  logic [2:0] ahb_hsize_next = 3'd2;
  logic [31:0] ahb_hwdata_next = '0;
  logic other_slave_wait_next = 1'b0;

  always @(posedge core_clk) begin
    #(SKEW);
    rx_tdata = rx_tdata_next;
    rx_tkeep = rx_tkeep_next;
    rx_tlast = rx_tlast_next;
    rx_tuser = rx_tuser_next;
    rx_tvalid = rx_tvalid_next;
    tx_tready = tx_tready_next;
    ft_in_data = ft_in_data_next;
    ft_in_valid = ft_in_valid_next;
  end

  always @(posedge hclk) begin
    #(SKEW);
    ahb_hsel = ahb_hsel_next;
    ahb_haddr = ahb_haddr_next;
    ahb_htrans = ahb_htrans_next;
    ahb_hwrite = ahb_hwrite_next;
    ahb_hsize = ahb_hsize_next;
    ahb_hwdata = ahb_hwdata_next;
    other_slave_wait = other_slave_wait_next;
    if (hresetn_release) begin
      hresetn = 1'b1;
      hresetn_release = 1'b0;
    end
  end

endinterface
