module bap_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst
);

  logic stage1;
  logic stage2;
  logic stage2_last;
  logic extend;
  logic request;

  // the pin is asynchronous, so both edges of the reset pass two flops
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // minimum length of two cycles
  // The ingresses, buffer manager and queue manager reset from a local stage one cycle
  // behind the other units. A pulse of one cycle would reach the two groups in consecutive
  // cycles and never put them in reset together, so it is held for a second cycle. The end
  // of a longer reset is not delayed.
  always_ff @(posedge clk) begin
    stage2_last <= stage2;
    extend <= stage2 & ~stage2_last;
  end

  assign request = stage2 | extend;

  // third stage, one copy for each unit
  // Each copy is placed near its unit by its loads, and keep stops synthesis
  // from merging the copies into one flop. They sample the second stage and its
  // extension, so the first stage drives one flop alone and settles within its
  // own cycle.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic stage3;

    (* keep *) always_ff @(posedge clk) begin
      stage3 <= request;
    end

    // scan shift must never see a reset
    assign rst[i] = stage3 & ~test_mode;
  end

endmodule
