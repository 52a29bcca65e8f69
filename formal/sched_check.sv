module sched_check #(
  parameter int LINK = 2,
  parameter int SLOTS = 3
) (
  input logic             clk,
  input logic             rst,
  input logic [SLOTS-1:0] ctx_valid,
  input logic [SLOTS-1:0] ctx_silent,
  input logic [SLOTS-1:0] ctx_dropped,
  input logic [SLOTS-1:0] ctx_begun,
  input logic [SLOTS-1:0] ctx_return,
  input logic [SLOTS-1:0] ctx_spent,
  input logic [1:0]       count,
  input logic             shift,
  input logic             take,
  input logic             gb_phase,
  input logic             gb_req,
  input logic             gb_ack,
  input logic [1:0]       gb_pick,
  input logic             gb_pick_park,
  input logic             gb_spent,
  input logic             park_spent,
  input logic             rf_valid
);

  localparam bit CHILD = (LINK >= 2) && (LINK <= 4);

  // Mutant 95 sets the spent flags in every cycle, as if flush_now were high.
  // The flags reach only gb_spent and rf_valid, so the mutant shares every
  // other register with the scheduler and only these are modeled.
  logic [SLOTS-1:0] mutant_spent;
  logic [SLOTS-1:0] mutant_spent_next;
  logic             mutant_gb_spent;
  logic             mutant_rf_valid;
  logic [1:0]       load_slot;

  always_comb begin
    mutant_spent_next = mutant_spent;
    for (int s = 0; s < SLOTS; s++) begin
      if (ctx_valid[s] && !ctx_silent[s] && !ctx_dropped[s]) begin
        mutant_spent_next[s] = ctx_begun[s] && !ctx_silent[s];
      end
    end

    // slot 0 leaves
    if (shift) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        mutant_spent_next[s] = mutant_spent_next[s + 1];
      end
      mutant_spent_next[SLOTS - 1] = 1'b0;
    end

    // new packet
    load_slot = count - 2'(shift);
    if (take) begin
      mutant_spent_next[load_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_spent <= '0;
      mutant_gb_spent <= 1'b0;
      mutant_rf_valid <= 1'b0;
    end else begin
      mutant_spent <= mutant_spent_next;
      if (gb_phase && (!gb_req || gb_ack)) begin
        mutant_gb_spent <= gb_pick_park ? park_spent : mutant_spent[gb_pick];
      end
      mutant_rf_valid <= CHILD && gb_ack && mutant_gb_spent;
    end
  end

  // checks begin once reset has been high
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && !rst) begin
      // slots marked for give-back
      for (int s = 0; s < SLOTS; s++) begin
        assert (!ctx_return[s] || (ctx_valid[s] && ctx_dropped[s] && !ctx_silent[s]));
        assert (!ctx_return[s] || mutant_spent[s] == ctx_spent[s]);
        if (s > 0) begin
          assert (!ctx_valid[s] || ctx_valid[s - 1]);
        end
      end
      assert (count == 2'(ctx_valid[0]) + 2'(ctx_valid[1]) + 2'(ctx_valid[2]));

      // give-back request
      assert (!gb_req || gb_phase);
      assert (!gb_req || mutant_gb_spent == gb_spent);

      assert (rf_valid == mutant_rf_valid);

      cover (rf_valid);
      cover (gb_ack && !gb_spent);
      cover ((mutant_spent & ctx_valid) != (ctx_spent & ctx_valid));
    end
  end

endmodule

bind bap_egress_sched sched_check #(.LINK(LINK)) u_check (.*);
