`timescale 1ns/1ps

module tb_bap_ahb;

  localparam real BOUND = 0.943;
  localparam real SKEW = 0.1;

  localparam logic [15:0] CUT_ADDR = 16'h0844;
  localparam logic [31:0] CUT_DATA = 32'h1234_5678;
  localparam logic [15:0] NEXT_ADDR = 16'h01B4;
  localparam logic [15:0] OTHER_ADDR = 16'h37B8;
  localparam logic [15:0] SPARE_ADDR = 16'h0C00;
  localparam logic [15:0] SLOW_ADDR = 16'h1010;

  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic reg_valid;
  logic reg_write;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ready = 1'b0;
  logic [31:0] reg_rdata = '0;

  bap_ahb dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .clk           (core_clk),
    .rst           (rst),
    .irq           (1'b0),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready),
    .reg_rdata     (reg_rdata)
  );

  // clocks
  // core_clk is stopped between trials and restarted at the trial's phase
  bit core_running = 1'b0;
  realtime core_start;

  always #1.25 hclk = !hclk;

  initial begin
    forever begin
      wait (core_running);
      #(core_start - $realtime);
      while (core_running) begin
        core_clk = 1'b1;
        #0.472;
        core_clk = 1'b0;
        #0.471;
      end
    end
  end

  // crossing path delays
  // bap_sync below stands in for the synchronizer and delays its input by the
  // value given here for its instance
  real req_delay;
  real fabric_down_delay;
  real ack_delay;
  real core_down_delay;

  function real sync_delay(input string instance_name);
    if (instance_name == "tb_bap_ahb.dut.u_sync_req") return req_delay;
    if (instance_name == "tb_bap_ahb.dut.u_sync_fabric_down") return fabric_down_delay;
    if (instance_name == "tb_bap_ahb.dut.u_sync_ack") return ack_delay;
    if (instance_name == "tb_bap_ahb.dut.u_sync_core_down") return core_down_delay;
    return 0.0;
  endfunction

  // the core side's view of fabric_write, fabric_addr and fabric_wdata through
  // wires of 600 ps (direction and address bits 15 to 8) and 50 ps (the rest)
  logic [46:0] crossing;
  realtime crossing_time [$];
  logic [46:0] crossing_value [$];
  realtime rdata_time [$];

  assign crossing = {dut.fabric_write, dut.fabric_addr, dut.fabric_wdata};

  always @(crossing) begin
    crossing_time.push_back($realtime);
    crossing_value.push_back(crossing);
  end

  always @(dut.core_rdata) rdata_time.push_back($realtime);

  function real wire_delay(input int bit_index);
    return bit_index >= 38 ? 0.6 : 0.05;
  endfunction

  function logic [46:0] crossing_at(input realtime sample_time);
    logic [46:0] value;
    logic [46:0] entry;
    value = 'x;
    for (int i = 0; i < 47; i++) begin
      foreach (crossing_time[k]) begin
        entry = crossing_value[k];
        if (crossing_time[k] < sample_time - wire_delay(i)) value[i] = entry[i];
      end
    end
    return value;
  endfunction

  function bit crossing_moved(input realtime sample_time);
    crossing_moved = 1'b0;
    foreach (crossing_time[k])
      if (crossing_time[k] > sample_time - BOUND && crossing_time[k] < sample_time) crossing_moved = 1'b1;
  endfunction

  function bit rdata_moved(input realtime sample_time);
    rdata_moved = 1'b0;
    foreach (rdata_time[k])
      if (rdata_time[k] > sample_time - BOUND && rdata_time[k] < sample_time) rdata_moved = 1'b1;
  endfunction

  // register file on the core side
  // reads of SLOW_ADDR take slow_cycles to answer, every other access one
  logic [31:0] registers [0:16383];
  int slow_cycles = 0;
  int answer_in = 0;
  realtime last_core_edge = 0.0;
  logic performed_write [$];
  logic [15:0] performed_addr [$];
  logic [31:0] performed_data [$];
  logic delayed_write [$];
  logic [15:0] delayed_addr [$];
  logic [31:0] delayed_data [$];
  int moved_count = 0;

  initial begin
    for (int i = 0; i < 16384; i++) registers[i] = 32'hA500_0000 | i;
  end

  always @(posedge core_clk) begin
    logic [46:0] late;
    if (rst) begin
      reg_ready <= 1'b0;
      answer_in = 0;
    end else begin
      reg_ready <= 1'b0;
      if (answer_in > 0) begin
        answer_in--;
        if (answer_in == 0) reg_ready <= 1'b1;
      end
      if (reg_valid) begin
        late = crossing_at(last_core_edge);
        if (crossing_moved(last_core_edge)) moved_count++;
        performed_write.push_back(reg_write);
        performed_addr.push_back({reg_addr, 2'b00});
        performed_data.push_back(reg_wdata);
        delayed_write.push_back(late[46]);
        delayed_addr.push_back({late[45:32], 2'b00});
        delayed_data.push_back(late[31:0]);
        if (reg_write) registers[reg_addr] <= reg_wdata;
        else reg_rdata <= registers[reg_addr];
        if (!reg_write && {reg_addr, 2'b00} == SLOW_ADDR && slow_cycles > 1) answer_in = slow_cycles - 1;
        else reg_ready <= 1'b1;
      end
    end
    last_core_edge = $realtime;
  end

  // bus master
  int failures = 0;
  int trials = 0;
  string trial_name;
  realtime reset_edge;

  task automatic fail(input string text);
    failures++;
    if (failures <= 40) $display("FAIL %s: %s", trial_name, text);
  endtask

  task automatic master_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // drives the address phase at the next edge and returns in its data phase
  task automatic start_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit release_fabric);
    @(posedge hclk);
    #SKEW;
    if (release_fabric) hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #SKEW;
    master_idle();
    ahb_hwdata = data;
  endtask

  // asserts hresetn to act at the hclk edge after the request rises
  task automatic reset_after_request();
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      #0.01;
      waits++;
    end while (!dut.req && waits < 40);
    if (!dut.req) fail("the request never rose");
    #1.99;
    hresetn = 1'b0;
  endtask

  // drives the address phase at the next edge; returns after the response
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input bit release_fabric, output logic [31:0] rdata, output bit error,
                        output realtime ready_edge);
    int waits;
    realtime previous_edge;
    @(posedge hclk);
    #SKEW;
    if (release_fabric) hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) fail("hreadyout low at an address phase");
    previous_edge = $realtime;
    #SKEW;
    master_idle();
    ahb_hwdata = data;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      previous_edge = $realtime;
      waits++;
      if (waits > 100) begin
        fail($sformatf("access to %04h never completed", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    ready_edge = previous_edge;
  endtask

  task automatic expect_read(input logic [15:0] address, input bit release_fabric);
    logic [31:0] value;
    bit error;
    realtime ready_edge;
    access(1'b0, address, '0, release_fabric, value, error, ready_edge);
    if (error) fail($sformatf("read of %04h ended with ERROR", address));
    else if (value !== registers[address[15:2]])
      fail($sformatf("read of %04h returned %08h, expected %08h", address, value,
                     registers[address[15:2]]));
    if (rdata_moved(ready_edge))
      fail($sformatf("core_rdata changed within %0.3f ns before the fabric took it for the read of %04h",
                     BOUND, address));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input bit release_fabric);
    logic [31:0] unused;
    bit error;
    realtime ready_edge;
    access(1'b1, address, data, release_fabric, unused, error, ready_edge);
    if (error) fail($sformatf("write of %08h to %04h ended with ERROR", data, address));
  endtask

  function automatic string describe(input logic write, input logic [15:0] address,
                                     input logic [31:0] data);
    if (write) return $sformatf("a write of %08h to %04h", data, address);
    return $sformatf("a read of %04h", address);
  endfunction

  // what the core performed after the cut write's address phase, as taken and
  // as seen through the wire delays, against what the master issued
  logic seen_write [$];
  logic [15:0] seen_addr [$];
  logic [31:0] seen_data [$];

  task automatic judge_seen(input string view, input logic [31:0] next_data);
    int first;
    first = 0;
    if (seen_write.size() > first && seen_write[first] === 1'b0 && seen_addr[first] === SLOW_ADDR)
      first++;
    if (seen_write.size() > first && seen_write[first] === 1'b1 && seen_addr[first] === CUT_ADDR &&
        seen_data[first] === CUT_DATA)
      first++;
    if (seen_write.size() == first + 4 &&
        seen_write[first] === 1'b0 && seen_addr[first] === OTHER_ADDR &&
        seen_write[first + 1] === 1'b1 && seen_addr[first + 1] === NEXT_ADDR &&
        seen_data[first + 1] === next_data &&
        seen_write[first + 2] === 1'b0 && seen_addr[first + 2] === CUT_ADDR &&
        seen_write[first + 3] === 1'b0 && seen_addr[first + 3] === NEXT_ADDR)
      return;
    if (seen_write.size() > first && !(seen_write[first] === 1'b0 && seen_addr[first] === OTHER_ADDR))
      fail($sformatf("%s the core performs %s, which the master never issued", view,
                     describe(seen_write[first], seen_addr[first], seen_data[first])));
    else
      fail($sformatf("%s the core performs %0d accesses where 4 were issued after the cut write",
                     view, seen_write.size() - first));
    for (int i = 0; i < seen_write.size(); i++)
      $display("  %s", describe(seen_write[i], seen_addr[i], seen_data[i]));
  endtask

  task automatic judge_performed(input logic [31:0] next_data);
    seen_write = performed_write;
    seen_addr = performed_addr;
    seen_data = performed_data;
    judge_seen("without wire delays", next_data);
    seen_write = delayed_write;
    seen_addr = delayed_addr;
    seen_data = delayed_data;
    judge_seen("with the wire delays", next_data);
    if (moved_count != 0)
      fail($sformatf("fabric_write, fabric_addr or fabric_wdata changed within %0.3f ns before the core took them",
                     BOUND));
  endtask

  // One trial: both sides from reset, then the write of CUT_DATA to CUT_ADDR
  // with hresetn acting at the hclk edge after its request rises. With
  // slow_cycles set, a slow read cut by a one-cycle hresetn comes first, so that
  // the core is still busy when the write is cut.
  task automatic trial(input int phase_ps, input int length, input int delays, input int slow);
    logic [31:0] next_data;

    trials++;
    next_data = 32'hC0DE_0000 | trials;
    slow_cycles = slow;
    req_delay = delays ? 0.9 : 0.0;
    fabric_down_delay = delays ? 0.9 : 0.0;
    ack_delay = delays ? 0.05 : 0.0;
    core_down_delay = delays ? 0.05 : 0.0;

    // both resets
    core_running = 1'b0;
    rst = 1'b1;
    hresetn = 1'b0;
    master_idle();
    repeat (2) @(posedge hclk);
    core_start = $realtime + phase_ps / 1000.0;
    core_running = 1'b1;
    repeat (6) @(posedge hclk);
    #SKEW;
    hresetn = 1'b1;
    @(posedge core_clk);
    #SKEW;
    rst = 1'b0;
    repeat (16) @(posedge hclk);
    trial_name = $sformatf("phase %0d ps, hresetn %0d cycles, sync delays %0s, slow read %0d cycles",
                           phase_ps, length, delays ? "0.9/0.05 ns" : "0", slow);
    expect_read(SPARE_ADDR, 1'b0);
    repeat (4) @(posedge hclk);

    crossing_value = '{crossing_value[$]};
    crossing_time = '{crossing_time[$]};
    rdata_time.delete();
    performed_write.delete();
    performed_addr.delete();
    performed_data.delete();
    delayed_write.delete();
    delayed_addr.delete();
    delayed_data.delete();
    moved_count = 0;

    // the slow read, cut
    if (slow > 0) begin
      start_access(1'b0, SLOW_ADDR, '0, 1'b0);
      reset_after_request();
    end

    // the cut write
    start_access(1'b1, CUT_ADDR, CUT_DATA, slow > 0);
    reset_after_request();
    fork
      begin
        @(posedge hclk);
        reset_edge = $realtime;
        @(posedge core_clk);
        trial_name = $sformatf("%s, core edge %0d ps after the reset edge", trial_name,
                               int'(($realtime - reset_edge) * 1000.0));
      end
    join_none
    repeat (length - 1) @(posedge hclk);

    // released on an hclk edge with a read in the first cycle
    expect_read(OTHER_ADDR, 1'b1);
    expect_write(NEXT_ADDR, next_data, 1'b0);
    expect_read(CUT_ADDR, 1'b0);
    expect_read(NEXT_ADDR, 1'b0);
    repeat (8) @(posedge hclk);
    while (answer_in > 0) @(posedge hclk);
    judge_performed(next_data);
  endtask

  initial begin
    for (int delays = 0; delays < 2; delays++)
      for (int slow = 0; slow <= 13; slow += (slow == 0 ? 7 : 1))
        for (int length = 1; length <= 3; length++)
          for (int phase = 7; phase < 943; phase += 20)
            trial(phase, length, delays, slow);
    if (failures == 0) $display("AHB RESET PASS %0d trials", trials);
    else $display("AHB RESET FAIL %0d failures in %0d trials", failures, trials);
    $finish;
  end

endmodule

module bap_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always @(d) arrived <= #(tb_bap_ahb.sync_delay($sformatf("%m"))) d;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= arrived;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
