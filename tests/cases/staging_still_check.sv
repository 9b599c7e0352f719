module staging_still_check #(
  parameter int WINDOW = 16,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [2:0]  next_phase,
  input  logic        phase_loaded,
  input  logic        hold,
  input  logic [4:0]  downstream_limit,
  input  logic [7:0]  egress_credit,
  input  logic [7:0]  head_valid,
  input  logic [7:0]  head_stageable,
  input  logic [7:0]  head_discard,
  input  logic [7:0]  head_priority,
  input  logic [7:0]  head_distribution,
  input  logic [7:0]  head_rewrite,
  input  logic [55:0] head_slot,
  input  logic [15:0] head_stage,
  input  logic [63:0] head_mask,
  input  logic [8:0]  high_lookup_copy,
  input  logic [8:0]  low_lookup_copy
);

  localparam int QUIET_CYCLES = 16;

  logic [7:0]  credit_seen;
  logic [7:0]  pop;
  logic        staging_active;
  logic [1:0]  lane_enqueue;
  logic [1:0]  lane_discard;
  logic [5:0]  lane_port;
  logic [13:0] lane_slot;
  logic [5:0]  lane_copies;
  logic [17:0] lane_copy;
  logic        select_valid;
  logic [6:0]  select_slot;
  logic [6:0]  high_lookup_slot;
  logic [6:0]  low_lookup_slot;
  logic        selected;
  logic [6:0]  selected_slot;
  logic [7:0]  egress_start;
  logic [7:0]  copy_load;
  logic [8:0]  copy;

  se_output_scheduler #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_dut (.*);

  // each port's head as its ingress port presents it
  logic [22:0] head [8];
  logic [22:0] last_head [8];
  logic [7:0]  last_pop;
  logic [7:0]  last_held_back;
  logic        last_hold;
  logic [2:0]  last_next_phase;
  logic [4:0]  quiet;
  logic        reset_seen = 1'b0;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      head[p] = {head_valid[p], head_stageable[p], head_discard[p], head_priority[p], head_distribution[p],
                 head_rewrite[p], head_slot[7*p +: 7], head_stage[2*p +: 2], head_mask[8*p +: 8]};
    end
  end

  // consecutive cycles of hold with staging_active low, as the rate control counts them without the links
  always_ff @(posedge clock) begin
    if (!reset_n || !hold || staging_active) begin
      quiet <= 5'd0;
    end else if (quiet != 5'(QUIET_CYCLES)) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    reset_seen <= reset_seen || !reset_n;
    last_head <= head;
    last_pop <= pop;
    last_held_back <= head_valid & ~head_stageable;
    last_hold <= hold;
    last_next_phase <= next_phase;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_n);
      assume (quiet == 5'd0);
    end else begin
      assume (reset_n);
      assume (next_phase == last_next_phase + 3'd1);

      // no cell arrives under hold. a head changes only after its pop, or while it is held back, when it can
      // become stageable, be marked cut, get its owed slot or be withdrawn
      if (last_hold) begin
        for (int p = 0; p < 8; p++) begin
          if (!last_pop[p] && !last_held_back[p]) begin
            assume (head[p] == last_head[p]);
          end
        end
      end

      assert (quiet <= 5'(QUIET_CYCLES));
      if (hold && quiet >= 5'(WINDOW)) begin
        assert (lane_enqueue == 2'd0);
        assert (lane_discard == 2'd0);
        assert (pop == 8'd0);
      end

      // staging stays still once drained can be set, so the count runs on until hold clears
      if (hold && quiet == 5'(QUIET_CYCLES)) begin
        assert (!staging_active);
      end

      // the count reaches its end with ports waiting behind a reservation
      cover (hold && quiet == 5'(QUIET_CYCLES) && $countones(u_dut.waiting) >= 2
             && (u_dut.reserved_high_seen | u_dut.reserved_low_seen) != 8'd0);
    end
  end

endmodule
