module bap_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // the pin is asynchronous, so both edges of the reset pass two flops
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // scan shift must never see a reset
  assign rst = stage2 & ~test_mode;

endmodule
