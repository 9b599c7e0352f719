module se_descriptor_fifo #(
  parameter int WIDTH = 20
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_discard,
  input  logic             pop,
  input  logic             unpush,
  input  logic             mark_discard,
  input  logic             patch,
  input  logic [6:0]       patch_slot,
  output logic [WIDTH-1:0] head_data,
  output logic             head_discard,
  output logic             empty,
  output logic             single
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] discards;
  logic [3:0]       read_pointer;
  logic [3:0]       next_pointer;
  logic [3:0]       write_pointer;
  logic [3:0]       tail_pointer;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] settled;
  logic             head_from_push;
  logic             head_from_entries;

  assign tail_pointer = write_pointer - 4'd1;
  assign empty = !filled[0];
  assign single = filled[0] && !filled[1];
  assign next_pointer = read_pointer + 4'd1;

  // the slot is the top field; a cell that owed its slot gets it here, and it is always the tail
  always_ff @(posedge clock) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end else if (patch) begin
      entries[tail_pointer][WIDTH-1 -: 7] <= patch_slot;
    end
  end

  // the last cell is marked when it is cut short
  always_ff @(posedge clock) begin
    if (push) begin
      discards[write_pointer] <= push_discard;
    end else if (mark_discard) begin
      discards[tail_pointer] <= 1'b1;
    end
  end

  // fill level as a thermometer, bit i set while more than i entries are held, so that a late pop only shifts
  always_comb begin
    if (push) begin
      settled = {filled[DEPTH-2:0], 1'b1};
    end else if (unpush) begin
      settled = {1'b0, filled[DEPTH-1:1]};
    end else begin
      settled = filled;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      filled <= '0;
    end else begin
      read_pointer <= read_pointer + 4'(pop);
      write_pointer <= write_pointer + 4'(push) - 4'(unpush);
      filled <= pop ? {1'b0, settled[DEPTH-1:1]} : settled;
    end
  end

  // head register, so that staging starts from a flop
  assign head_from_push = push && (empty || (single && pop));
  assign head_from_entries = pop && filled[1];

  always_ff @(posedge clock) begin
    if (head_from_push) begin
      head_data <= push_data;
      head_discard <= push_discard;
    end else if (head_from_entries) begin
      // the entry behind the head may be the tail that is marked or patched at this edge
      head_data <= (patch && filled[1] && !filled[2]) ? {patch_slot, entries[next_pointer][WIDTH-8:0]}
                                                      : entries[next_pointer];
      head_discard <= discards[next_pointer] || (mark_discard && filled[1] && !filled[2]);
    end else if (mark_discard && single) begin
      head_discard <= 1'b1;
    end else if (patch && single) begin
      head_data[WIDTH-1 -: 7] <= patch_slot;
    end
  end

endmodule
