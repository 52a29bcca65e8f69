module bap_ft_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] ft_in_data,
  input  logic         ft_in_valid,
  output logic [511:0] ft_out_data,
  output logic         ft_out_valid
);

  logic         stage1_valid;
  logic         stage2_valid;
  logic [511:0] stage1_data;
  logic [511:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // valid stages
  // the cache link runs through a core reset, so these flops have no reset
  always_ff @(posedge clk) begin
    stage1_valid <= ft_in_valid;
    stage2_valid <= stage1_valid;
  end

  // data stages
  bap_clock_gate u_gate_stage1 (
    .clk     (clk),
    .enable  (ft_in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  bap_clock_gate u_gate_stage2 (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= ft_in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign ft_out_data = stage2_data;
  assign ft_out_valid = stage2_valid;

endmodule
