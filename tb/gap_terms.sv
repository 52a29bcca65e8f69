`timescale 1ns/1ps

// This probe reaches inside the design, so only tb/seed_sweep.sh --terms builds
// it, beside the bench and never in it.
module gap_terms;

  localparam int LINKS = 6;

  int read_wait [LINKS];
  int urgent_wait [LINKS];
  int entry_read_wait [LINKS];
  int entry_write_wait [LINKS];
  int word_write_wait [LINKS];
  longint last_beat_cycle [LINKS];
  bit last_beat_open [LINKS];
  bit cell_waited [LINKS];

  int read_wait_max = 0;
  int urgent_wait_max = 0;
  int urgent_wait_drain_max = 0;
  int entry_read_wait_max = 0;
  int entry_write_wait_max = 0;
  int word_write_wait_max = 0;
  int finish_max = 0;
  int finish_cells_max = 0;
  int drain_links_max = 0;
  longint cycle = 0;

  initial begin
    for (int i = 0; i < LINKS; i++) begin
      read_wait[i] = 0;
      urgent_wait[i] = 0;
      entry_read_wait[i] = 0;
      entry_write_wait[i] = 0;
      word_write_wait[i] = 0;
      last_beat_open[i] = 1'b0;
    end
  end

  always @(posedge tb_hornbill_bap.dut.core_clk) begin
    int drains;
    cycle++;
    drains = 0;
    for (int i = 0; i < LINKS; i++) drains += int'(tb_hornbill_bap.dut.rd_req[i] && tb_hornbill_bap.dut.rd_drain[i]);
    if (drains > drain_links_max) drain_links_max = drains;
    for (int i = 0; i < LINKS; i++) begin
      // bank reads
      if (tb_hornbill_bap.dut.rd_req[i] && !tb_hornbill_bap.dut.rd_gnt[i]) begin
        read_wait[i]++;
        if (tb_hornbill_bap.dut.rd_urgent[i]) urgent_wait[i]++;
        else urgent_wait[i] = 0;
      end else begin
        if (read_wait[i] > read_wait_max) read_wait_max = read_wait[i];
        if (urgent_wait[i] > urgent_wait_max) urgent_wait_max = urgent_wait[i];
        if (drains > 0 && urgent_wait[i] > urgent_wait_drain_max) urgent_wait_drain_max = urgent_wait[i];
        read_wait[i] = 0;
        urgent_wait[i] = 0;
      end

      // link entry reads and writes
      if (tb_hornbill_bap.dut.link_rd_req[i] && !tb_hornbill_bap.dut.link_rd_gnt[i]) entry_read_wait[i]++;
      else begin
        if (entry_read_wait[i] > entry_read_wait_max) entry_read_wait_max = entry_read_wait[i];
        entry_read_wait[i] = 0;
      end
      if (tb_hornbill_bap.dut.lw_req[i] && !tb_hornbill_bap.dut.lw_gnt[i]) entry_write_wait[i]++;
      else begin
        if (entry_write_wait[i] > entry_write_wait_max) entry_write_wait_max = entry_write_wait[i];
        entry_write_wait[i] = 0;
      end

      // bank writes
      if (tb_hornbill_bap.dut.wr_bank_req[i] != '0 && !tb_hornbill_bap.dut.wr_gnt[i]) word_write_wait[i]++;
      else begin
        if (word_write_wait[i] > word_write_wait_max) word_write_wait_max = word_write_wait[i];
        word_write_wait[i] = 0;
      end

      // last beat accepted to the end of the packet on its ingress
      if (tb_hornbill_bap.bus.rx_tvalid[i] && tb_hornbill_bap.bus.rx_tready[i] === 1'b1 && tb_hornbill_bap.bus.rx_tlast[i]
          && tb_hornbill_bap.dut.ip_active[i]) begin
        last_beat_cycle[i] = cycle;
        last_beat_open[i] = 1'b1;
        cell_waited[i] = 1'b0;
      end else if (last_beat_open[i] && !tb_hornbill_bap.dut.ip_active[i]) begin
        if (!cell_waited[i] && cycle - last_beat_cycle[i] > finish_max) finish_max = int'(cycle - last_beat_cycle[i]);
        if (cell_waited[i] && cycle - last_beat_cycle[i] > finish_cells_max) finish_cells_max = int'(cycle - last_beat_cycle[i]);
        last_beat_open[i] = 1'b0;
      end
      if (last_beat_open[i] && tb_hornbill_bap.dut.al_req[i] && !tb_hornbill_bap.dut.al_gnt[i]) cell_waited[i] = 1'b1;
    end
  end

  final begin
    $display("gap terms: read wait %0d, urgent read wait %0d, urgent read wait with drain reads %0d, drain links %0d, entry read wait %0d, entry write wait %0d, word write wait %0d, last beat to end on ingress %0d, the same with a wait for a cell %0d",
             read_wait_max, urgent_wait_max, urgent_wait_drain_max, drain_links_max, entry_read_wait_max,
             entry_write_wait_max, word_write_wait_max, finish_max, finish_cells_max);
  end

endmodule
