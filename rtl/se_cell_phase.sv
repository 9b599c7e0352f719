module se_cell_phase (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       slot_marker,
  input  logic       drained,
  output logic [2:0] phase,
  output logic [2:0] next_phase,
  output logic       started,
  output logic       slot_error
);

  localparam int START_WAIT = 16;

  logic       marker_register;
  logic [3:0] wait_count;
  logic       marker_load;
  logic       marker_late;
  logic       start_timeout;

  // the marker has its own port register. in the cycle after it is captured the phase register still counts
  // on, which is harmless because a marker only moves the phase while no cell or credit is in flight; from
  // the next cycle on every unit has the new phase
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      marker_register <= 1'b0;
    end else begin
      marker_register <= slot_marker;
    end
  end

  assign marker_load = marker_register && (!started || drained);
  assign marker_late = marker_register && started && !drained && phase != 3'd0;
  assign start_timeout = !started && !marker_register && wait_count == 4'(START_WAIT - 1);

  // units keep their own decoded copies of the phase, loaded from the next value
  always_comb begin
    if (!reset_n) begin
      next_phase = 3'd0;
    end else if (marker_load) begin
      next_phase = 3'd1;
    end else begin
      next_phase = phase + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    phase <= next_phase;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      started <= 1'b0;
      wait_count <= 4'd0;
    end else if (!started) begin
      started <= marker_register || start_timeout;
      wait_count <= wait_count + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_error <= 1'b0;
    end else begin
      slot_error <= marker_late || start_timeout;
    end
  end

endmodule
