// The kit models this cell with UDP tables, which Yosys does not read, so the gate
// is a latch and an AND here. formalff -declockgate then moves every register behind
// it onto clk with an enable.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
