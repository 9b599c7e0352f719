module se_ingress_port #(
  parameter int PORT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [2:0]  next_phase,
  input  logic        started,

  input  logic [63:0] ingress_data,
  input  logic        ingress_valid,
  output logic        beat_valid,

  output logic [63:0] header,
  input  logic        header_error,
  input  logic [7:0]  route_mask,
  input  logic        rewrite,
  input  logic        distribution,
  input  logic [1:0]  stage,

  input  logic        pointer_valid,
  input  logic [6:0]  pointer_slot,
  input  logic        credit_available,
  output logic        credit_used,
  output logic        accept,
  output logic        take,
  output logic        owed,
  output logic        recycle,
  output logic        release_held,
  output logic [6:0]  recycle_slot,

  output logic        head_valid,
  output logic        head_stageable,
  output logic        head_discard,
  output logic [6:0]  head_slot,
  output logic [7:0]  head_mask,
  output logic        head_priority,
  output logic        head_distribution,
  output logic        head_rewrite,
  output logic [1:0]  head_stage,
  input  logic        pop,

  output logic        write_enable,
  output logic [6:0]  write_slot,
  output logic [63:0] write_data,

  output logic        ev_cell_in,
  output logic        ev_header_error,
  output logic        ev_credit_violation,
  output logic        ev_frame_error
);

  localparam int DESCRIPTOR_BITS = 20;

  logic        gated_clock;
  logic        gate_enable;
  logic [63:0] beats [8];
  logic        valid_register;
  logic        armed;
  logic [2:0]  beat_count;
  logic        beat_zero;
  logic        last_beat;
  logic        cell_accepted;
  logic [6:0]  cell_slot;
  logic [2:0]  bank;
  logic        bank_zero;
  logic        start_window;
  logic        window_running;
  logic [6:0]  window_slot;
  logic [2:0]  window_delay;
  logic        pending_valid;
  logic [6:0]  pending_slot;
  logic [2:0]  pending_delay;
  logic [2:0]  write_delay;
  logic        cancel;
  logic        unstaged;
  logic        mark_discard;
  logic        withdraw;
  logic        dropped;
  logic        slot_owed;
  logic        cut;
  logic        bind_late;
  logic        fifo_empty;
  logic        fifo_single;
  logic [DESCRIPTOR_BITS-1:0] push_descriptor;
  logic [DESCRIPTOR_BITS-1:0] head_descriptor;

  // input register and alignment buffer run only while beats are in flight
  assign gate_enable = ingress_valid || pending_valid || window_running;

  se_clock_gate u_gate (
    .clock(clock),
    .enable(gate_enable),
    .test_enable(scan_enable),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    beats[0] <= ingress_data;
    for (int k = 1; k < 8; k++) begin
      beats[k] <= beats[k - 1];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_register <= 1'b0;
    end else begin
      valid_register <= ingress_valid;
    end
  end

  assign beat_valid = valid_register;
  assign header = beats[0];

  // framing
  assign beat_zero = armed && valid_register && beat_count == 3'd0;
  assign last_beat = armed && valid_register && beat_count == 3'd7;
  assign cut = armed && !valid_register && beat_count != 3'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      armed <= 1'b0;
      beat_count <= 3'd0;
    end else begin
      armed <= armed || (started && !valid_register);
      if (armed && valid_register) begin
        beat_count <= beat_count + 3'd1;
      end else begin
        beat_count <= 3'd0;
      end
    end
  end

  // credit and slot of a new cell. a cell that comes with a credit but finds no slot pointer (only right after
  // a cut) is accepted and owes its slot: the pointer is bound when it is granted, which is always before the
  // cell's window opens. a further cell while a slot is owed is dropped and counted as a frame error
  assign credit_used = beat_zero && credit_available;
  assign accept = credit_used && !slot_owed;
  assign dropped = credit_used && slot_owed;
  assign bind_late = slot_owed && pointer_valid && !cut;
  assign take = (accept && pointer_valid) || bind_late;
  assign owed = slot_owed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_owed <= 1'b0;
    end else if (accept && !pointer_valid) begin
      slot_owed <= 1'b1;
    end else if (bind_late || withdraw) begin
      slot_owed <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cell_accepted <= 1'b0;
    end else if (beat_zero) begin
      cell_accepted <= accept;
    end else if (last_beat || cut) begin
      cell_accepted <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      cell_slot <= pointer_slot;
    end
  end

  // write window: banks 0 to 7 in eight cycles from this port's bank 0 phase
  always_ff @(posedge clock) begin
    bank <= 3'(PORT) + next_phase;
  end

  assign bank_zero = bank == 3'd0;
  assign start_window = bank_zero && (pending_valid || accept);
  assign write_enable = start_window || window_running;
  assign write_slot = window_running ? window_slot
                    : ((pending_valid && !slot_owed) ? pending_slot : pointer_slot);
  assign write_delay = window_running ? window_delay : (pending_valid ? pending_delay : 3'd0);
  assign write_data = beats[write_delay];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window_running <= 1'b0;
    end else if (start_window) begin
      window_running <= 1'b1;
    end else if (bank == 3'd7) begin
      window_running <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start_window) begin
      window_slot <= write_slot;
      window_delay <= write_delay;
    end
  end

  // a cell cut before its window opens never writes
  assign cancel = cut && pending_valid && !bank_zero;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (accept && !bank_zero) begin
      pending_valid <= 1'b1;
    end else if (bank_zero || cancel) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if ((accept && !bank_zero) || bind_late) begin
      pending_slot <= pointer_slot;
    end
    if (accept && !bank_zero) begin
      pending_delay <= 3'd0 - bank;
    end
  end

  // an owed slot is always bound before the window opens
  always_ff @(posedge clock) begin
    if (reset_n) begin
      owed_slot_in_time : assert (!(start_window && !pointer_valid && (slot_owed || !pending_valid)));
    end
  end

  // cut cell not yet staged: its slot returns to the port, or is freed when staged; a cut cell that still
  // owes its slot is simply withdrawn
  assign unstaged = cell_accepted && !fifo_empty && !(fifo_single && pop);
  assign recycle = cut && unstaged && !pointer_valid && !slot_owed;
  assign withdraw = cut && unstaged && slot_owed;
  assign release_held = recycle || withdraw;
  assign recycle_slot = cell_slot;
  assign mark_discard = cut && unstaged && pointer_valid && !slot_owed;

  // descriptor fifo
  assign push_descriptor = {pointer_slot, route_mask, header[62], distribution, rewrite, stage};

  se_descriptor_fifo #(
    .WIDTH(DESCRIPTOR_BITS)
  ) u_fifo (
    .clock(clock),
    .reset_n(reset_n),
    .push(accept),
    .push_data(push_descriptor),
    .push_discard(header_error),
    .pop(pop),
    .unpush(release_held),
    .mark_discard(mark_discard),
    .patch(bind_late),
    .patch_slot(pointer_slot),
    .head_data(head_descriptor),
    .head_discard(head_discard),
    .empty(fifo_empty),
    .single(fifo_single)
  );

  assign {head_slot, head_mask, head_priority, head_distribution, head_rewrite, head_stage} = head_descriptor;
  assign head_valid = !fifo_empty;
  // the head is held back while it is the cell that is being cut, so that a cut never meets its staging, and
  // while it still owes its slot, since the slot bound at its bank 0 phase reaches the head only at that edge
  assign head_stageable = !(fifo_single && ((pending_valid && !bank_zero) || (cut && cell_accepted) || slot_owed));

  // events
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ev_cell_in <= 1'b0;
      ev_header_error <= 1'b0;
      ev_credit_violation <= 1'b0;
      ev_frame_error <= 1'b0;
    end else begin
      ev_cell_in <= accept && !header_error;
      ev_header_error <= accept && header_error;
      ev_credit_violation <= beat_zero && !credit_available;
      ev_frame_error <= cut || dropped;
    end
  end

endmodule
