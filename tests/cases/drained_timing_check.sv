module drained_timing_check #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        cfg_hold,
  input  logic [7:0]  beat_valid,
  input  logic        egress_idle,
  input  logic        credits_settled,
  input  logic        cmd_switch,
  input  logic        cmd_switch_rate,
  input  logic        rate_select,
  input  logic        active_rate,
  input  logic [2:0]  next_phase,
  input  logic        phase_loaded,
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

  logic        hold;
  logic        drained;
  logic        switch_pending;
  logic        switch_request;
  logic        switch_rate;
  logic        ev_switch_error;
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
  ) u_scheduler (.*);

  se_rate_control u_rate_control (
    .clock(clock),
    .reset_n(reset_n),
    .cfg_hold(cfg_hold),
    .cmd_switch(cmd_switch),
    .cmd_switch_rate(cmd_switch_rate),
    .ingress_valid(beat_valid),
    .egress_credit(credit_seen),
    .egress_idle(egress_idle),
    .credits_settled(credits_settled),
    .staging_active(staging_active),
    .rate_select(rate_select),
    .active_rate(active_rate),
    .hold(hold),
    .drained(drained),
    .switch_pending(switch_pending),
    .switch_request(switch_request),
    .switch_rate(switch_rate),
    .ev_switch_error(ev_switch_error)
  );

  // staging still: no descriptor in the lane registers, no head held back, and the token holder and its
  // reserved queues as in the cycle before, which during reset are port 0 and none
  logic [2:0] last_holder;
  logic [7:0] last_reserved_high;
  logic [7:0] last_reserved_low;
  logic       still;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_holder <= 3'd0;
      last_reserved_high <= 8'd0;
      last_reserved_low <= 8'd0;
    end else begin
      last_holder <= u_scheduler.holder;
      last_reserved_high <= u_scheduler.reserved_high;
      last_reserved_low <= u_scheduler.reserved_low;
    end
  end

  assign still = lane_enqueue == 2'd0 && lane_discard == 2'd0 && (head_valid & ~head_stageable) == 8'd0
              && u_scheduler.holder == last_holder && u_scheduler.reserved_high == last_reserved_high
              && u_scheduler.reserved_low == last_reserved_low;

  // runs of cycles up to the cycle before: hold set out of reset, links quiet, staging still
  logic [4:0] held;
  logic [4:0] links_quiet;
  logic [4:0] still_run;
  logic [4:0] still_run_delayed [2];
  logic       last_idle;
  logic       last_settled;

  // a run stops at 16, so any start value above it stays there
  function automatic logic [4:0] run_on(input logic [4:0] run, input logic counted);
    if (!counted) begin
      return 5'd0;
    end
    return run >= 5'(QUIET_CYCLES) ? run : run + 5'd1;
  endfunction

  always_ff @(posedge clock) begin
    held <= run_on(held, reset_n && cfg_hold);
    links_quiet <= run_on(links_quiet, !(|beat_valid || |credit_seen));
    still_run <= run_on(still_run, still);
    still_run_delayed[0] <= still_run;
    still_run_delayed[1] <= still_run_delayed[0];
    last_idle <= egress_idle;
    last_settled <= credits_settled;
  end

  // reset held for two cycles, so that the reservation registers on both sides are clear in the first cycle that
  // the count can take. No other input is constrained, because the timing below holds for any of them
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clock) begin
    if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_comb begin
    if (reset_cycles != 2'd2) begin
      assume (!reset_n);
    end else begin
      assume (reset_n);

      // the count stops at 16, which the proof needs stated
      assert (u_rate_control.quiet_count <= 5'(QUIET_CYCLES));

      // drained rises 16 cycles after the first cycle of hold, 17 after the last beat or egress
      // credit pulse and 18 after the last cycle in which staging was not still, so it needs
      // staging still from 17 to 3 cycles back
      assert (drained == (held >= 5'(QUIET_CYCLES) && links_quiet >= 5'(QUIET_CYCLES)
                          && still_run_delayed[1] >= 5'(QUIET_CYCLES - 1) && last_idle && last_settled));
    end
  end

endmodule
