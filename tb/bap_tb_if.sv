interface bap_tb_if;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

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

endinterface
