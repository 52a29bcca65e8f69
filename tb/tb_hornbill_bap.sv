`timescale 1ns/1ps

module tb_hornbill_bap;

  import bap_bench_pkg::*;

  real core_period = 0.943;
  real core_high = 0.472;
  real core_low = 0.471;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bap_tb_if bus ();
  bap_bench bench;

  hornbill_bap dut (
    .core_clk       (bus.core_clk),
    .core_rst_n     (bus.core_rst_n),
    .hclk           (bus.hclk),
    .hresetn        (bus.hresetn),
    .rx0_tdata  (bus.rx_tdata[0]),
    .rx0_tkeep  (bus.rx_tkeep[0]),
    .rx0_tlast  (bus.rx_tlast[0]),
    .rx0_tuser  (bus.rx_tuser[0]),
    .rx0_tvalid (bus.rx_tvalid[0]),
    .rx0_tready (bus.rx_tready[0]),
    .rx1_tdata  (bus.rx_tdata[1]),
    .rx1_tkeep  (bus.rx_tkeep[1]),
    .rx1_tlast  (bus.rx_tlast[1]),
    .rx1_tuser  (bus.rx_tuser[1]),
    .rx1_tvalid (bus.rx_tvalid[1]),
    .rx1_tready (bus.rx_tready[1]),
    .rx2_tdata  (bus.rx_tdata[2]),
    .rx2_tkeep  (bus.rx_tkeep[2]),
    .rx2_tlast  (bus.rx_tlast[2]),
    .rx2_tuser  (bus.rx_tuser[2]),
    .rx2_tvalid (bus.rx_tvalid[2]),
    .rx2_tready (bus.rx_tready[2]),
    .rx3_tdata  (bus.rx_tdata[3]),
    .rx3_tkeep  (bus.rx_tkeep[3]),
    .rx3_tlast  (bus.rx_tlast[3]),
    .rx3_tuser  (bus.rx_tuser[3]),
    .rx3_tvalid (bus.rx_tvalid[3]),
    .rx3_tready (bus.rx_tready[3]),
    .rx4_tdata  (bus.rx_tdata[4]),
    .rx4_tkeep  (bus.rx_tkeep[4]),
    .rx4_tlast  (bus.rx_tlast[4]),
    .rx4_tuser  (bus.rx_tuser[4]),
    .rx4_tvalid (bus.rx_tvalid[4]),
    .rx4_tready (bus.rx_tready[4]),
    .rx5_tdata  (bus.rx_tdata[5]),
    .rx5_tkeep  (bus.rx_tkeep[5]),
    .rx5_tlast  (bus.rx_tlast[5]),
    .rx5_tuser  (bus.rx_tuser[5]),
    .rx5_tvalid (bus.rx_tvalid[5]),
    .rx5_tready (bus.rx_tready[5]),
    .tx0_tdata  (bus.tx_tdata[0]),
    .tx0_tkeep  (bus.tx_tkeep[0]),
    .tx0_tlast  (bus.tx_tlast[0]),
    .tx0_tuser  (bus.tx_tuser[0]),
    .tx0_tvalid (bus.tx_tvalid[0]),
    .tx0_tready (bus.tx_tready[0]),
    .tx1_tdata  (bus.tx_tdata[1]),
    .tx1_tkeep  (bus.tx_tkeep[1]),
    .tx1_tlast  (bus.tx_tlast[1]),
    .tx1_tuser  (bus.tx_tuser[1]),
    .tx1_tvalid (bus.tx_tvalid[1]),
    .tx1_tready (bus.tx_tready[1]),
    .tx2_tdata  (bus.tx_tdata[2]),
    .tx2_tkeep  (bus.tx_tkeep[2]),
    .tx2_tlast  (bus.tx_tlast[2]),
    .tx2_tuser  (bus.tx_tuser[2]),
    .tx2_tvalid (bus.tx_tvalid[2]),
    .tx2_tready (bus.tx_tready[2]),
    .tx3_tdata  (bus.tx_tdata[3]),
    .tx3_tkeep  (bus.tx_tkeep[3]),
    .tx3_tlast  (bus.tx_tlast[3]),
    .tx3_tuser  (bus.tx_tuser[3]),
    .tx3_tvalid (bus.tx_tvalid[3]),
    .tx3_tready (bus.tx_tready[3]),
    .tx4_tdata  (bus.tx_tdata[4]),
    .tx4_tkeep  (bus.tx_tkeep[4]),
    .tx4_tlast  (bus.tx_tlast[4]),
    .tx4_tuser  (bus.tx_tuser[4]),
    .tx4_tvalid (bus.tx_tvalid[4]),
    .tx4_tready (bus.tx_tready[4]),
    .tx5_tdata  (bus.tx_tdata[5]),
    .tx5_tkeep  (bus.tx_tkeep[5]),
    .tx5_tlast  (bus.tx_tlast[5]),
    .tx5_tuser  (bus.tx_tuser[5]),
    .tx5_tvalid (bus.tx_tvalid[5]),
    .tx5_tready (bus.tx_tready[5]),
    .ft_in_data     (bus.ft_in_data),
    .ft_in_valid    (bus.ft_in_valid),
    .ft_out_data    (bus.ft_out_data),
    .ft_out_valid   (bus.ft_out_valid),
    .ahb_hsel       (bus.ahb_hsel),
    .ahb_haddr      (bus.ahb_haddr),
    .ahb_htrans     (bus.ahb_htrans),
    .ahb_hwrite     (bus.ahb_hwrite),
    .ahb_hsize      (bus.ahb_hsize),
    .ahb_hwdata     (bus.ahb_hwdata),
    .ahb_hready     (bus.ahb_hreadyout & ~bus.other_slave_wait),
    .ahb_hrdata     (bus.ahb_hrdata),
    .ahb_hreadyout  (bus.ahb_hreadyout),
    .ahb_hresp      (bus.ahb_hresp),
    .ahb_irq        (bus.ahb_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) bus.core_clk = 1'b1;
      #(core_high) bus.core_clk = 1'b0;
    end
  end

  // hclk is offset so that its edges drift against core_clk
  initial begin
    #0.3;
    forever begin
      #1.25 bus.hclk = 1'b1;
      #1.25 bus.hclk = 1'b0;
    end
  end

  always @(posedge bus.core_clk) if (bench != null) bench.core_cycle();
  always @(posedge bus.hclk) if (bench != null) bench.hclk_edge();

  initial begin
    bench = new(bus);
    bench.run();
  end

  initial begin
    #200us;
    bench.fail("watchdog: the run did not finish in 200 us");
    bench.finish_run();
  end

  final begin
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", bench.first_error, bench.errors);
  end

endmodule
