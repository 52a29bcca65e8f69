module bap_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic [15:2] reg_addr,
  output logic        reg_ready,
  output logic [31:0] reg_rdata
);

  // windows answered by the units
  logic queue_window;
  logic lookup_window;
  logic unmapped;

  assign queue_window = (reg_addr[15:8] == 8'h00 && reg_addr[7:2] != 6'h0C) || reg_addr[15:10] == 6'b000001 || reg_addr[15:10] == 6'b000010;
  assign lookup_window = reg_addr == 14'h000C || reg_addr[15:11] == 5'b00010 || reg_addr[15:11] == 5'b00100;
  assign unmapped = !queue_window && !lookup_window;

  // unmapped addresses read 0 and ignore writes
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= reg_valid && unmapped;
    end
  end

  assign reg_rdata = '0;

endmodule
