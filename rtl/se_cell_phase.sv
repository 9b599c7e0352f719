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

  logic [3:0] wait_count;
  logic       marker_load;
  logic       marker_late;
  logic       start_timeout;

  // a marker moves the phase only while no cell can be in flight
  assign marker_load = slot_marker && (!started || drained);
  assign marker_late = slot_marker && started && !drained && phase != 3'd7;
  assign start_timeout = !started && !slot_marker && wait_count == 4'(START_WAIT - 1);

  // units keep their own decoded copies of the phase, loaded from the next value
  assign next_phase = (!reset_n || marker_load) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clock) begin
    phase <= next_phase;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      started <= 1'b0;
      wait_count <= 4'd0;
    end else if (!started) begin
      started <= slot_marker || start_timeout;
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
