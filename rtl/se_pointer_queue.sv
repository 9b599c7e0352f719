module se_pointer_queue
  import se_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       reserve_first,
  input  logic       reserve_second,
  input  logic       write_first,
  input  logic       write_second,
  input  logic [6:0] first_slot,
  input  logic [6:0] second_slot,
  input  logic       dequeue,
  output logic       full,
  output logic       almost_full,
  output logic       stored,
  output logic [6:0] head_slot
);

  localparam int INDEX_BITS = index_bits(DEPTH);

  logic [6:0] entries [DEPTH];
  logic [5:0] count;
  logic [5:0] read_pointer;
  logic [5:0] write_pointer;
  logic [INDEX_BITS-1:0] second_index;
  logic [5:0] stored_count;
  logic [5:0] next_count;
  logic [5:0] remaining;
  logic       two_short;
  logic       three_short;
  logic       next_full;
  logic       next_almost;
  logic [5:0] read_step;
  logic [5:0] write_step;

  function automatic logic [5:0] advance(input logic [5:0] pointer, input logic [1:0] step);
    logic [6:0] sum;
    sum = 7'(pointer) + 7'(step);
    if (sum >= 7'(DEPTH)) begin
      sum = sum - 7'(DEPTH);
    end
    return sum[5:0];
  endfunction

  // the count includes descriptors staged but not yet written; the stagings come late in the cycle, so
  // they only pick among values prepared from the count
  assign remaining = count - 6'(dequeue);
  assign two_short = count == 6'(DEPTH - 2);
  assign three_short = count == 6'(DEPTH - 3);

  always_comb begin
    case ({reserve_first, reserve_second})
      2'b00: begin
        next_count = remaining;
        next_full = !dequeue && full;
        next_almost = dequeue ? full : almost_full;
      end
      2'b11: begin
        next_count = remaining + 6'd2;
        next_full = dequeue ? almost_full : two_short;
        next_almost = dequeue ? two_short : three_short;
      end
      default: begin
        next_count = remaining + 6'd1;
        next_full = dequeue ? full : almost_full;
        next_almost = dequeue ? almost_full : two_short;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= 6'd0;
      full <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      count <= next_count;
      full <= next_full;
      almost_full <= next_almost;
    end
  end

  // storage, written one cycle after staging
  assign second_index = INDEX_BITS'(advance(write_pointer, {1'b0, write_first}));
  assign write_step = advance(write_pointer, {write_first && write_second, write_first ^ write_second});
  assign read_step = advance(read_pointer, {1'b0, dequeue});

  always_ff @(posedge clock) begin
    if (write_first) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= first_slot;
    end
    if (write_second) begin
      entries[second_index] <= second_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pointer <= 6'd0;
      write_pointer <= 6'd0;
      stored_count <= 6'd0;
    end else begin
      read_pointer <= read_step;
      write_pointer <= write_step;
      stored_count <= stored_count + 6'(write_first) + 6'(write_second) - 6'(dequeue);
    end
  end

  assign stored = stored_count != 6'd0;
  assign head_slot = entries[read_pointer[INDEX_BITS-1:0]];

endmodule
