`timescale 1ns/1ps
`include "ports.svh"

module scan_shift_tb;

  `HORNBILL_PORTS

  hornbill_bap dut (.*);

  localparam int DEPTH = 65536;
  localparam int WINDOW = 256;

  // chain lengths and polarity from the database, 0 where unknown
  int length [16];
  int inverted [16];
  int longest_core;
  int failures;

  // clocks, both 10 ns as in the shift mode, hclk 3 ns behind
  bit core_run;
  bit hclk_run;

  initial forever begin
    #5;
    if (core_run || core_clk) core_clk = !core_clk;
  end

  initial begin
    #3;
    forever begin
      #5;
      if (hclk_run || hclk) hclk = !hclk;
    end
  end

  // Bit n of a chain's record is what scan_in drove and what scan_out showed
  // at the n-th falling edge of the phase, so that after L rising edges
  // shown[n] equals driven[n - L], inverted if the path inverts.
  bit driven [16][DEPTH];
  bit shown_core [16][DEPTH];
  bit shown_hclk [16][DEPTH];
  int core_count;
  int hclk_count;

  always @(negedge core_clk) begin
    if (core_count < DEPTH) begin
      for (int i = 0; i < 16; i++) shown_core[i][core_count] = scan_out[i];
      for (int i = 0; i < 15; i++) begin
        driven[i][core_count] = 1'($urandom);
        scan_in[i] = driven[i][core_count];
      end
      core_count++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_count < DEPTH) begin
      for (int i = 0; i < 16; i++) shown_hclk[i][hclk_count] = scan_out[i];
      driven[15][hclk_count] = 1'($urandom);
      scan_in[15] = driven[15][hclk_count];
      hclk_count++;
    end
  end

  function automatic bit shown(int chain, bit on_core, int n);
    return on_core ? shown_core[chain][n] : shown_hclk[chain][n];
  endfunction

  // true when scan_out followed scan_in at the given delay and polarity
  function automatic bit follows(int chain, int count, int delay, int invert);
    bit on_core = chain < 15;
    for (int n = delay; n < count; n++) begin
      if (shown(chain, on_core, n) != (driven[chain][n - delay] ^ 1'(invert))) return 0;
    end
    return 1;
  endfunction

  task automatic check_chain(string phase, int chain, int count);
    int seen_delay = -1;
    int seen_invert = 0;
    string expected;
    if (length[chain] > 0 && count - length[chain] >= WINDOW && follows(chain, count, length[chain], inverted[chain])) begin
      $display("%s: chain %0d shows scan_in after %0d cycles", phase, chain, length[chain]);
      return;
    end
    for (int delay = 0; delay + WINDOW <= count && seen_delay < 0; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (seen_delay < 0 && follows(chain, count, delay, invert)) begin
          seen_delay = delay;
          seen_invert = invert;
        end
      end
    end
    failures++;
    expected = "length unknown";
    if (length[chain] > 0) expected = $sformatf("%0d flops, %0s", length[chain], inverted[chain] ? "inverted" : "true");
    if (seen_delay < 0) begin
      $display("FAIL %s: chain %0d (%0s) never shows scan_in at scan_out", phase, chain, expected);
    end else begin
      $display("FAIL %s: chain %0d (%0s) shows scan_in after %0d cycles, %0s", phase, chain, expected,
               seen_delay, seen_invert ? "inverted" : "true");
    end
  endtask

  // a chain whose clock is stopped must hold its scan_out
  task automatic check_still(string phase, int chain, bit on_core, int count);
    for (int n = 1; n < count; n++) begin
      if (shown(chain, on_core, n) != shown(chain, on_core, 0)) begin
        failures++;
        $display("FAIL %s: scan_out[%0d] moves with its clock stopped", phase, chain);
        return;
      end
    end
    $display("%s: scan_out[%0d] holds with its clock stopped", phase, chain);
  endtask

  task automatic run(bit core, bit fabric, int cycles);
    core_run = 0;
    hclk_run = 0;
    wait (!core_clk && !hclk);
    core_count = 0;
    hclk_count = 0;
    core_run = core;
    hclk_run = fabric;
    if (core) wait (core_count >= cycles);
    else wait (hclk_count >= cycles);
    core_run = 0;
    hclk_run = 0;
    #20;
  endtask

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    longest_core = 0;
    for (int i = 0; i < 16; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) $fatal(1, "no length for chain %0d", i);
      length[i] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), value)) $fatal(1, "no polarity for chain %0d", i);
      inverted[i] = value;
      if (i < 15 && length[i] > longest_core) longest_core = length[i];
    end
    if (longest_core == 0) longest_core = DEPTH - 2 * WINDOW;
    if (longest_core + WINDOW > DEPTH || length[15] + WINDOW > DEPTH) $fatal(1, "chains longer than the record");

    run(1, 1, longest_core + WINDOW);
    for (int i = 0; i < 15; i++) check_chain("both clocks", i, core_count);
    check_chain("both clocks", 15, hclk_count);

    run(1, 0, longest_core + WINDOW);
    for (int i = 0; i < 15; i++) check_chain("core_clk alone", i, core_count);
    check_still("core_clk alone", 15, 1, core_count);

    run(0, 1, (length[15] > 0 ? length[15] : longest_core) + WINDOW);
    check_chain("hclk alone", 15, hclk_count);
    for (int i = 0; i < 15; i++) check_still("hclk alone", i, 0, hclk_count);

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
