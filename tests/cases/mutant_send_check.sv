module mutant_send_check #(
  parameter bit CLAMP = 1'b1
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

  logic [7:0]   pointer_valid_gold;
  logic [7:0]   pointer_valid_gate;
  logic [55:0]  pointer_slot_gold;
  logic [55:0]  pointer_slot_gate;
  logic [7:0]   credit_available_gold;
  logic [7:0]   credit_available_gate;
  logic [7:0]   ingress_credit_gold;
  logic [7:0]   ingress_credit_gate;
  logic [8:0]   high_lookup_copy_gold;
  logic [8:0]   high_lookup_copy_gate;
  logic [8:0]   low_lookup_copy_gold;
  logic [8:0]   low_lookup_copy_gate;
  logic         credits_settled_gold;
  logic         credits_settled_gate;
  logic [39:0]  held_count_gold;
  logic [39:0]  held_count_gate;
  logic [39:0]  upstream_count_gold;
  logic [39:0]  upstream_count_gate;
  logic [39:0]  limit;

  // the register unit refuses a credit limit above 16; CLAMP 0 lets the limits reach 31
  always_comb begin
    for (int p = 0; p < 8; p++)
      limit[5*p +: 5] = CLAMP && credit_limit[5*p +: 5] > 5'd16 ? 5'd16 : credit_limit[5*p +: 5];
  end

  se_slot_manager u_gold (
    .clock(clock),
    .reset_n(reset_n),
    .started(started),
    .credit_limit(limit),
    .resync(resync),
    .credit_used(credit_used),
    .accept(accept),
    .take(take),
    .owed(owed),
    .recycle(recycle),
    .release_held(release_held),
    .recycle_slot(recycle_slot),
    .lane_enqueue(lane_enqueue),
    .lane_discard(lane_discard),
    .lane_port(lane_port),
    .lane_slot(lane_slot),
    .lane_copies(lane_copies),
    .lane_copy(lane_copy),
    .selected(selected),
    .selected_slot(selected_slot),
    .high_lookup_slot(high_lookup_slot),
    .low_lookup_slot(low_lookup_slot),
    .pointer_valid(pointer_valid_gold),
    .pointer_slot(pointer_slot_gold),
    .credit_available(credit_available_gold),
    .ingress_credit(ingress_credit_gold),
    .high_lookup_copy(high_lookup_copy_gold),
    .low_lookup_copy(low_lookup_copy_gold),
    .credits_settled(credits_settled_gold),
    .held_count(held_count_gold),
    .upstream_count(upstream_count_gold)
  );

  se_slot_manager_mutant u_gate (
    .clock(clock),
    .reset_n(reset_n),
    .started(started),
    .credit_limit(limit),
    .resync(resync),
    .credit_used(credit_used),
    .accept(accept),
    .take(take),
    .owed(owed),
    .recycle(recycle),
    .release_held(release_held),
    .recycle_slot(recycle_slot),
    .lane_enqueue(lane_enqueue),
    .lane_discard(lane_discard),
    .lane_port(lane_port),
    .lane_slot(lane_slot),
    .lane_copies(lane_copies),
    .lane_copy(lane_copy),
    .selected(selected),
    .selected_slot(selected_slot),
    .high_lookup_slot(high_lookup_slot),
    .low_lookup_slot(low_lookup_slot),
    .pointer_valid(pointer_valid_gate),
    .pointer_slot(pointer_slot_gate),
    .credit_available(credit_available_gate),
    .ingress_credit(ingress_credit_gate),
    .high_lookup_copy(high_lookup_copy_gate),
    .low_lookup_copy(low_lookup_copy_gate),
    .credits_settled(credits_settled_gate),
    .held_count(held_count_gate),
    .upstream_count(upstream_count_gate)
  );

  logic started_check = 1'b0;

  always_ff @(posedge clock)
    started_check <= 1'b1;

  // both copies start from one state, whatever it is, and must stay in step
  always_comb begin
    if (!started_check) begin
      assume (u_gold.pointer_valid == u_gate.pointer_valid);
      assume (u_gold.pointer_slot == u_gate.pointer_slot);
      assume (u_gold.ingress_credit == u_gate.ingress_credit);
      assume (u_gold.free_map == u_gate.free_map);
      assume (u_gold.room_seen == u_gate.room_seen);
      assume (u_gold.order_upper == u_gate.order_upper);
      assume (u_gold.released_input == u_gate.released_input);
      for (int i = 0; i < 128; i++) begin
        assume (u_gold.references[i] == u_gate.references[i]);
        assume (u_gold.sources[i] == u_gate.sources[i]);
        assume (u_gold.copy_data[i] == u_gate.copy_data[i]);
      end
      for (int p = 0; p < 8; p++) begin
        assume (u_gold.held[p] == u_gate.held[p]);
        assume (u_gold.upstream[p] == u_gate.upstream[p]);
      end
    end
    else begin
      assert (pointer_valid_gold == pointer_valid_gate);
      assert (pointer_slot_gold == pointer_slot_gate);
      assert (credit_available_gold == credit_available_gate);
      assert (ingress_credit_gold == ingress_credit_gate);
      assert (high_lookup_copy_gold == high_lookup_copy_gate);
      assert (low_lookup_copy_gold == low_lookup_copy_gate);
      assert (credits_settled_gold == credits_settled_gate);
      assert (held_count_gold == held_count_gate);
      assert (upstream_count_gold == upstream_count_gate);
      assert (u_gold.free_map == u_gate.free_map);
      assert (u_gold.room_seen == u_gate.room_seen);
      assert (u_gold.order_upper == u_gate.order_upper);
      assert (u_gold.released_input == u_gate.released_input);
      for (int i = 0; i < 128; i++) begin
        assert (u_gold.references[i] == u_gate.references[i]);
        assert (u_gold.sources[i] == u_gate.sources[i]);
        assert (u_gold.copy_data[i] == u_gate.copy_data[i]);
      end
      for (int p = 0; p < 8; p++) begin
        assert (u_gold.held[p] == u_gate.held[p]);
        assert (u_gold.upstream[p] == u_gate.upstream[p]);
      end
    end
  end

endmodule
