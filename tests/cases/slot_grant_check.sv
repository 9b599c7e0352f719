module slot_grant_check #(
  parameter int BOUND = 7,
  parameter bit SLOTS_ASSUMED = 1'b1
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         started,
  input  logic [39:0]  credit_limit,
  input  logic [7:0]   resync,
  input  logic [7:0]   credit_used,
  input  logic [7:0]   accept,
  input  logic [7:0]   take,
  input  logic [7:0]   owed,
  input  logic [7:0]   recycle,
  input  logic [7:0]   release_held,
  input  logic [55:0]  recycle_slot,
  input  logic [1:0]   lane_enqueue,
  input  logic [1:0]   lane_discard,
  input  logic [5:0]   lane_port,
  input  logic [13:0]  lane_slot,
  input  logic [5:0]   lane_copies,
  input  logic [17:0]  lane_copy,
  input  logic         selected,
  input  logic [6:0]   selected_slot,
  input  logic [6:0]   high_lookup_slot,
  input  logic [6:0]   low_lookup_slot
);

  logic [7:0]   pointer_valid;
  logic [55:0]  pointer_slot;
  logic [7:0]   credit_available;
  logic [7:0]   ingress_credit;
  logic [8:0]   high_lookup_copy;
  logic [8:0]   low_lookup_copy;
  logic         credits_settled;
  logic [39:0]  held_count;
  logic [39:0]  upstream_count;

  se_slot_manager u_dut (.*);

  // consecutive cycles in which port p surely asks: it owes a slot, has none and returns none
  logic [3:0]   asking [8];
  logic         reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    reset_seen <= reset_seen || !reset_n;
    for (int p = 0; p < 8; p++) begin
      if (!reset_n || !(owed[p] && !recycle[p] && !pointer_valid[p])) begin
        asking[p] <= 4'd0;
      end else if (asking[p] != 4'd15) begin
        asking[p] <= asking[p] + 4'd1;
      end
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_n);
      for (int p = 0; p < 8; p++)
        assume (asking[p] == 4'd0);
    end else begin
      assume (reset_n);
    end
    // a slot for each of two requesters, which the credit limits leave
    if (SLOTS_ASSUMED)
      assume (u_dut.two_free);
    if (reset_seen) begin
      assert (u_dut.order_upper inside {8'hff, 8'hfe, 8'hfc, 8'hf8, 8'hf0, 8'he0, 8'hc0, 8'h80});
      for (int p = 0; p < 8; p++)
        assert (asking[p] <= 4'(BOUND));
    end
  end

endmodule
