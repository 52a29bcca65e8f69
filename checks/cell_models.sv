// The kit's models of these cells are built on UDP tables, which Verilator
// does not read. These follow the cells' Liberty functions.

// scan flops
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= (!D && !SE) || (!D && !SI) || (SE && !SI);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= (!D && !SE) || (!D && !SI) || (SE && !SI);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= (!D && !SE) || (!D && !SI) || (SE && !SI);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= (!D && !SE) || (!D && !SI) || (SE && !SI);
endmodule

// plain flops
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

// clock gate
// The latch is open while CLK is low. An unknown enable gives no edge at all,
// so a register behind a gate that is not surely open keeps its unknown value
// in four-state simulation.
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && (open === 1'b1);
endmodule

// The tree stage swaps every gate to ICGx3, and the repair after global
// route swaps late ones to their SLVT twins; the other sizes are the same gate.

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && (open === 1'b1);
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && (open === 1'b1);
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && (open === 1'b1);
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && (open === 1'b1);
endmodule
