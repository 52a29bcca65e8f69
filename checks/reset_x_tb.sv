`timescale 1ns/100fs
`include "ports.svh"

module reset_x_tb;

  `HORNBILL_PORTS

  hornbill_bap dut (.*);

  always #0.4715 core_clk = !core_clk;
  always #1.25 hclk = !hclk;

  // Power-up starts with every register unknown and both resets asserted.
  // The outputs are judged from eight edges of each clock on.
  string phase = "power-up, both resets asserted";
  bit judging;
  int failures;
  int core_edges;
  int hclk_edges;

  task automatic judge(string name, logic value);
    if (judging && value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (failures <= 5) $display("FAIL %0s is %b at %.3f ns (%0s)", name, value, $realtime, phase);
    end
  endtask

  `define LINK_CONTROLS(k) \
    judge(`"rx``k``_tready`", rx``k``_tready); \
    judge(`"tx``k``_tvalid`", tx``k``_tvalid);

  always @(negedge core_clk) begin
    core_edges++;
    `LINK_CONTROLS(0) `LINK_CONTROLS(1) `LINK_CONTROLS(2)
    `LINK_CONTROLS(3) `LINK_CONTROLS(4) `LINK_CONTROLS(5)
    judge("ft_out_valid", ft_out_valid);
  end

  always @(negedge hclk) begin
    hclk_edges++;
    judge("ahb_hreadyout", ahb_hreadyout);
    judge("ahb_hresp", ahb_hresp);
    judge("ahb_irq", ahb_irq);
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // hresetn is released on an hclk edge, core_rst_n at any time
  task automatic release_fabric();
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic release_core();
    #0.31;
    core_rst_n = 1'b1;
  endtask

  function automatic int unknown_bits(logic [511:0] value);
    int count = 0;
    for (int i = 0; i < 512; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    end
    return count;
  endfunction

  int tready;
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "core";
    if (!$value$plusargs("tready=%d", tready)) tready = 1;
    {tx0_tready, tx1_tready, tx2_tready, tx3_tready, tx4_tready, tx5_tready} = {6{tready[0]}};
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    wait (core_edges >= 8 && hclk_edges >= 8);
    judging = 1;

    // power-up release in the order asked, then the table clear
    if (order == "core") begin
      core_cycles(12);
      phase = "core_rst_n released at power-up, hresetn still asserted";
      release_core();
      core_cycles(20);
      phase = "both released at power-up";
      release_fabric();
    end else begin
      hclk_cycles(4);
      phase = "hresetn released at power-up, core_rst_n still asserted";
      release_fabric();
      hclk_cycles(12);
      phase = "both released at power-up";
      release_core();
    end
    core_cycles(400);

    // each reset alone, the other domain running
    #0.17;
    phase = "core_rst_n asserted alone";
    core_rst_n = 1'b0;
    core_cycles(10);
    phase = "core_rst_n released";
    release_core();
    core_cycles(400);

    #0.83;
    phase = "hresetn asserted alone";
    hresetn = 1'b0;
    hclk_cycles(6);
    phase = "hresetn released";
    release_fabric();
    hclk_cycles(60);

    #0.29;
    phase = "core_rst_n asserted for one cycle";
    core_rst_n = 1'b0;
    core_cycles(1);
    phase = "core_rst_n released after one cycle";
    release_core();
    core_cycles(400);

    // data outputs may stay unknown, so they are listed and not judged
    $display("unknown bits left in data outputs: tx*_tdata %0d, ahb_hrdata %0d, ft_out_data %0d, scan_out %0d",
             unknown_bits(tx0_tdata) + unknown_bits(tx1_tdata) + unknown_bits(tx2_tdata) +
             unknown_bits(tx3_tdata) + unknown_bits(tx4_tdata) + unknown_bits(tx5_tdata),
             unknown_bits(ahb_hrdata), unknown_bits(ft_out_data), unknown_bits(scan_out));

    if (failures > 0) begin
      $display("RESET X FAIL: %0d samples of a control output unknown (order %0s, tx tready %0d)", failures, order, tready);
      $fatal(1);
    end
    $display("RESET X PASS (order %0s, tx tready %0d)", order, tready);
    $finish;
  end

endmodule
