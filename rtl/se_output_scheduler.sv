module se_output_scheduler #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [2:0]  next_phase,
  input  logic        hold,
  input  logic [4:0]  downstream_limit,
  input  logic [7:0]  egress_credit,
  output logic [7:0]  credit_seen,

  input  logic [7:0]  head_valid,
  input  logic [7:0]  head_stageable,
  input  logic [7:0]  head_discard,
  input  logic [7:0]  head_priority,
  input  logic [7:0]  head_distribution,
  input  logic [7:0]  head_rewrite,
  input  logic [55:0] head_slot,
  input  logic [15:0] head_stage,
  input  logic [63:0] head_mask,
  output logic [7:0]  pop,

  output logic [1:0]  lane_enqueue,
  output logic [1:0]  lane_discard,
  output logic [5:0]  lane_port,
  output logic [13:0] lane_slot,
  output logic [5:0]  lane_copies,
  output logic [17:0] lane_copy,

  output logic        select_valid,
  output logic [6:0]  select_slot,
  output logic [6:0]  high_lookup_slot,
  output logic [6:0]  low_lookup_slot,
  input  logic [8:0]  high_lookup_copy,
  input  logic [8:0]  low_lookup_copy,

  output logic        selected,
  output logic [6:0]  selected_slot,
  output logic [7:0]  egress_start,
  output logic [7:0]  copy_load,
  output logic [8:0]  copy
);

  // staging lanes: ports 0 to 3 stage first, ports 4 to 7 second, so both of a cycle see each other
  logic [1:0]  lane_index;
  logic [3:0]  lane_select;
  logic [3:0]  staged_select;
  logic [2:0]  first_port;
  logic [2:0]  second_port;
  logic        first_valid;
  logic        first_stageable;
  logic        first_head_discard;
  logic        first_priority;
  logic        first_distribution;
  logic        first_rewrite;
  logic [1:0]  first_stage;
  logic [6:0]  first_slot;
  logic [7:0]  first_route;
  logic        second_valid;
  logic        second_stageable;
  logic        second_head_discard;
  logic        second_priority;
  logic        second_distribution;
  logic        second_rewrite;
  logic [1:0]  second_stage;
  logic [6:0]  second_slot;
  logic [7:0]  second_route;
  logic        first_present;
  logic        second_present;
  logic        first_discard;
  logic        second_discard;
  logic [7:0]  first_choice;
  logic [7:0]  second_choice;
  logic [7:0]  first_mask;
  logic [7:0]  first_queue_high;
  logic [7:0]  first_queue_low;
  logic [7:0]  second_mask;
  logic [7:0]  alone_mask;
  logic [7:0]  after_mask;
  logic        alone_blocked;
  logic        after_blocked;
  logic        alone_enqueue;
  logic        after_enqueue;
  logic [7:0]  alone_enqueue_high;
  logic [7:0]  alone_enqueue_low;
  logic [7:0]  after_enqueue_high;
  logic [7:0]  after_enqueue_low;
  logic [7:0]  first_reserved_high;
  logic [7:0]  first_reserved_low;
  logic [7:0]  second_reserved_high;
  logic [7:0]  second_reserved_low;
  logic [7:0]  second_full_high;
  logic [7:0]  second_full_low;
  logic        first_blocked;
  logic        second_blocked;
  logic        first_enqueue;
  logic        second_enqueue;
  logic [7:0]  first_enqueue_high;
  logic [7:0]  first_enqueue_low;
  logic [7:0]  second_enqueue_high;
  logic [7:0]  second_enqueue_low;

  logic [7:0]  queue_full_high;
  logic [7:0]  queue_full_low;
  logic [7:0]  queue_almost_high;
  logic [7:0]  queue_almost_low;
  logic [7:0]  stored_high;
  logic [7:0]  stored_low;
  logic [6:0]  head_high [8];
  logic [6:0]  head_low [8];

  logic [7:0]  waiting;
  logic [2:0]  holder;
  logic [7:0]  reserved_high;
  logic [7:0]  reserved_low;
  logic [7:0]  reserved_high_seen;
  logic [7:0]  reserved_low_seen;
  logic [2:0]  reserved_owner;

  logic        staged [2];
  logic [6:0]  staged_slot [2];
  logic [7:0]  staged_high [2];
  logic [7:0]  staged_low [2];
  logic        hit_select_high [2];
  logic        hit_select_low [2];

  logic [7:0]  select_output;
  logic [7:0]  next_select_output;
  logic [7:0]  credit_nonzero;
  logic [6:0]  next_head_high;
  logic [6:0]  next_head_low;
  logic        candidate_high_valid;
  logic [6:0]  candidate_high_slot;
  logic [8:0]  candidate_high_copy;
  logic [8:0]  candidate_low_copy;
  logic [8:0]  staged_copy [2];
  logic [8:0]  high_copy;
  logic [8:0]  low_copy;
  logic [8:0]  select_copy;
  logic        candidate_low_valid;
  logic [6:0]  candidate_low_slot;
  logic        candidate_credit;
  logic        next_stored_high;
  logic        next_stored_low;
  logic        next_staged_high [2];
  logic        next_staged_low [2];
  logic        high_available;
  logic [6:0]  high_slot;
  logic        low_available;
  logic [6:0]  low_slot;
  logic        select_high;
  logic [7:0]  selected_output;
  logic [7:0]  dequeue_high;
  logic [7:0]  dequeue_low;

  logic [7:0]  credit_register;
  logic [4:0]  credit_count [8];

  // the phase is decoded a cycle ahead into the selects of this unit
  always_ff @(posedge clock) begin
    lane_index <= 2'd0 - next_phase[1:0];
    lane_select <= 4'd1 << (2'd0 - next_phase[1:0]);
    select_output <= 8'd1 << (3'd0 - next_phase);
    next_select_output <= 8'd1 << (3'd7 - next_phase);
  end

  assign first_port = {1'b0, lane_index};
  assign second_port = {1'b1, lane_index};

  function automatic logic [7:0] pick(input logic [31:0] fields, input logic [3:0] select, input int width);
    logic [7:0] picked;
    picked = 8'd0;
    for (int p = 0; p < 4; p++) begin
      picked = picked | ({8{select[p]}} & 8'(fields >> (width * p)) & 8'((1 << width) - 1));
    end
    return picked;
  endfunction

  assign first_valid = pick({28'd0, head_valid[3:0]}, lane_select, 1) != 8'd0;
  assign first_stageable = pick({28'd0, head_stageable[3:0]}, lane_select, 1) != 8'd0;
  assign first_head_discard = pick({28'd0, head_discard[3:0]}, lane_select, 1) != 8'd0;
  assign first_priority = pick({28'd0, head_priority[3:0]}, lane_select, 1) != 8'd0;
  assign first_distribution = pick({28'd0, head_distribution[3:0]}, lane_select, 1) != 8'd0;
  assign first_rewrite = pick({28'd0, head_rewrite[3:0]}, lane_select, 1) != 8'd0;
  assign first_stage = 2'(pick({24'd0, head_stage[7:0]}, lane_select, 2));
  assign first_slot = 7'(pick({4'd0, head_slot[27:0]}, lane_select, 7));
  assign first_route = pick(head_mask[31:0], lane_select, 8);
  assign second_valid = pick({28'd0, head_valid[7:4]}, lane_select, 1) != 8'd0;
  assign second_stageable = pick({28'd0, head_stageable[7:4]}, lane_select, 1) != 8'd0;
  assign second_head_discard = pick({28'd0, head_discard[7:4]}, lane_select, 1) != 8'd0;
  assign second_priority = pick({28'd0, head_priority[7:4]}, lane_select, 1) != 8'd0;
  assign second_distribution = pick({28'd0, head_distribution[7:4]}, lane_select, 1) != 8'd0;
  assign second_rewrite = pick({28'd0, head_rewrite[7:4]}, lane_select, 1) != 8'd0;
  assign second_stage = 2'(pick({24'd0, head_stage[15:8]}, lane_select, 2));
  assign second_slot = 7'(pick({4'd0, head_slot[55:28]}, lane_select, 7));
  assign second_route = pick(head_mask[63:32], lane_select, 8);

  // the reservation of the token holder blocks the other ports
  always_comb begin
    if (waiting[holder] && !head_distribution[holder]) begin
      reserved_high = head_priority[holder] ? head_mask[8*holder +: 8] : 8'd0;
      reserved_low = head_priority[holder] ? 8'd0 : head_mask[8*holder +: 8];
    end else begin
      reserved_high = 8'd0;
      reserved_low = 8'd0;
    end
  end

  // the reservation takes effect one cycle later, which only delays the other ports by that cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reserved_high_seen <= 8'd0;
      reserved_low_seen <= 8'd0;
      reserved_owner <= 3'd0;
    end else begin
      reserved_high_seen <= reserved_high;
      reserved_low_seen <= reserved_low;
      reserved_owner <= holder;
    end
  end

  assign first_reserved_high = reserved_owner == first_port ? 8'd0 : reserved_high_seen;
  assign first_reserved_low = reserved_owner == first_port ? 8'd0 : reserved_low_seen;
  assign second_reserved_high = reserved_owner == second_port ? 8'd0 : reserved_high_seen;
  assign second_reserved_low = reserved_owner == second_port ? 8'd0 : reserved_low_seen;

  // least occupied output, ties to the lower index; the second lane also counts the first lane's copies
  se_occupancy_rank u_rank (
    .clock(clock),
    .reset_n(reset_n),
    .first_added(first_enqueue_high | first_enqueue_low),
    .second_added(second_enqueue_high | second_enqueue_low),
    .removed(dequeue_high | dequeue_low),
    .first_copies(first_mask),
    .first_choice(first_choice),
    .second_choice(second_choice)
  );

  assign first_present = first_valid && first_stageable;
  assign second_present = second_valid && second_stageable;
  assign first_discard = first_present && first_head_discard;
  assign second_discard = second_present && second_head_discard;
  // distribution mode takes the least occupied output
  assign first_mask = first_distribution ? first_choice : first_route;
  assign first_queue_high = first_priority ? first_mask : 8'd0;
  assign first_queue_low = first_priority ? 8'd0 : first_mask;
  assign alone_mask = second_distribution ? first_choice : second_route;
  assign after_mask = second_distribution ? second_choice : second_route;

  se_staging_lane u_first_lane (
    .present(first_present),
    .discard(first_head_discard),
    .priority_high(first_priority),
    .mask(first_mask),
    .full_high(queue_full_high),
    .full_low(queue_full_low),
    .reserved_high(first_reserved_high),
    .reserved_low(first_reserved_low),
    .blocked(first_blocked),
    .enqueue(first_enqueue),
    .enqueue_high(first_enqueue_high),
    .enqueue_low(first_enqueue_low)
  );

  // the second lane is worked out both without and with the first lane's copies, and picked late
  assign second_full_high = queue_full_high | (queue_almost_high & first_queue_high);
  assign second_full_low = queue_full_low | (queue_almost_low & first_queue_low);

  se_staging_lane u_second_alone (
    .present(second_present),
    .discard(second_head_discard),
    .priority_high(second_priority),
    .mask(alone_mask),
    .full_high(queue_full_high),
    .full_low(queue_full_low),
    .reserved_high(second_reserved_high),
    .reserved_low(second_reserved_low),
    .blocked(alone_blocked),
    .enqueue(alone_enqueue),
    .enqueue_high(alone_enqueue_high),
    .enqueue_low(alone_enqueue_low)
  );

  se_staging_lane u_second_after (
    .present(second_present),
    .discard(second_head_discard),
    .priority_high(second_priority),
    .mask(after_mask),
    .full_high(second_full_high),
    .full_low(second_full_low),
    .reserved_high(second_reserved_high),
    .reserved_low(second_reserved_low),
    .blocked(after_blocked),
    .enqueue(after_enqueue),
    .enqueue_high(after_enqueue_high),
    .enqueue_low(after_enqueue_low)
  );

  assign second_mask = first_enqueue ? after_mask : alone_mask;
  assign second_blocked = first_enqueue ? after_blocked : alone_blocked;
  assign second_enqueue = first_enqueue ? after_enqueue : alone_enqueue;
  assign second_enqueue_high = first_enqueue ? after_enqueue_high : alone_enqueue_high;
  assign second_enqueue_low = first_enqueue ? after_enqueue_low : alone_enqueue_low;

  // a staged head leaves its fifo one cycle later, from the lane registers; the port does not stage again
  // for four cycles, so nothing reads the fifo in between
  always_ff @(posedge clock) begin
    staged_select <= lane_select;
  end

  assign pop = {(lane_enqueue[1] || lane_discard[1]) ? staged_select : 4'd0,
                (lane_enqueue[0] || lane_discard[0]) ? staged_select : 4'd0};

  // slot manager side of a staging: copies, and for a rewritten copy its stage digit and the outputs at
  // the two ends of its range, which keep the lower digits of their bound
  function automatic logic [5:0] range_ends(input logic [7:0] marked);
    logic [2:0] low_end;
    logic [2:0] high_end;
    low_end = 3'd0;
    high_end = 3'd0;
    for (int o = 7; o >= 0; o--) begin
      if (marked[o]) begin
        low_end = 3'(o);
      end
    end
    for (int o = 0; o < 8; o++) begin
      if (marked[o]) begin
        high_end = 3'(o);
      end
    end
    return {low_end, high_end};
  endfunction

  function automatic logic [2:0] copies_less_one(input logic [7:0] marked);
    logic [3:0] copies;
    copies = 4'd0;
    for (int o = 0; o < 8; o++) begin
      copies = copies + 4'(marked[o]);
    end
    return 3'(copies - 4'd1);
  endfunction

  // the slot manager takes a staging one cycle later
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_enqueue <= 2'd0;
      lane_discard <= 2'd0;
    end else begin
      lane_enqueue <= {second_enqueue, first_enqueue};
      lane_discard <= {second_discard, first_discard};
    end
  end

  always_ff @(posedge clock) begin
    lane_port <= {second_port, first_port};
    lane_copies <= {copies_less_one(second_mask), copies_less_one(first_mask)};
    lane_copy <= {second_rewrite, second_stage, range_ends(second_route),
                  first_rewrite, first_stage, range_ends(first_route)};
  end

  // waiting ports and the reservation token
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      waiting <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (p < 4 && lane_select[p % 4]) begin
          waiting[p] <= first_present && !first_head_discard && first_blocked;
        end else if (p >= 4 && lane_select[p % 4]) begin
          waiting[p] <= second_present && !second_head_discard && second_blocked;
        end else begin
          waiting[p] <= waiting[p] && head_valid[p];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      holder <= 3'd0;
    end else if (!waiting[holder]) begin
      for (int step = 7; step >= 1; step--) begin
        if (waiting[3'(holder + 3'(step))]) begin
          holder <= holder + 3'(step);
        end
      end
    end
  end

  // a staged descriptor that the next select may take
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int l = 0; l < 2; l++) begin
        hit_select_high[l] <= 1'b0;
        hit_select_low[l] <= 1'b0;
      end
    end else begin
      hit_select_high[0] <= (first_enqueue_high & next_select_output) != 8'd0;
      hit_select_low[0] <= (first_enqueue_low & next_select_output) != 8'd0;
      hit_select_high[1] <= (second_enqueue_high & next_select_output) != 8'd0;
      hit_select_low[1] <= (second_enqueue_low & next_select_output) != 8'd0;
    end
  end

  always_ff @(posedge clock) begin
    lane_slot <= {second_slot, first_slot};
    staged_high[0] <= first_enqueue_high;
    staged_high[1] <= second_enqueue_high;
    staged_low[0] <= first_enqueue_low;
    staged_low[1] <= second_enqueue_low;
  end

  // staged descriptors are the lane registers
  assign staged[0] = lane_enqueue[0];
  assign staged[1] = lane_enqueue[1];
  assign staged_slot[0] = lane_slot[6:0];
  assign staged_slot[1] = lane_slot[13:7];

  // queues
  for (genvar o = 0; o < 8; o++) begin : g_output
    se_pointer_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_high (
      .clock(clock),
      .reset_n(reset_n),
      .reserve_first(first_enqueue_high[o]),
      .reserve_second(second_enqueue_high[o]),
      .write_first(staged[0] && staged_high[0][o]),
      .write_second(staged[1] && staged_high[1][o]),
      .first_slot(staged_slot[0]),
      .second_slot(staged_slot[1]),
      .dequeue(dequeue_high[o]),
      .full(queue_full_high[o]),
      .almost_full(queue_almost_high[o]),
      .stored(stored_high[o]),
      .head_slot(head_high[o])
    );

    se_pointer_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_low (
      .clock(clock),
      .reset_n(reset_n),
      .reserve_first(first_enqueue_low[o]),
      .reserve_second(second_enqueue_low[o]),
      .write_first(staged[0] && staged_low[0][o]),
      .write_second(staged[1] && staged_low[1][o]),
      .first_slot(staged_slot[0]),
      .second_slot(staged_slot[1]),
      .dequeue(dequeue_low[o]),
      .full(queue_full_low[o]),
      .almost_full(queue_almost_low[o]),
      .stored(stored_low[o]),
      .head_slot(head_low[o])
    );
  end

  // candidate heads of the output that selects next cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      candidate_high_valid <= 1'b0;
      candidate_low_valid <= 1'b0;
      candidate_credit <= 1'b0;
    end else begin
      candidate_high_valid <= next_stored_high || next_staged_high[0] || next_staged_high[1];
      candidate_low_valid <= next_stored_low || next_staged_low[0] || next_staged_low[1];
      candidate_credit <= ((credit_nonzero | credit_register) & next_select_output) != 8'd0;
    end
  end

  // the rewrite of each candidate is looked up here, a cycle ahead of the read data that needs it
  assign staged_copy[0] = lane_copy[8:0];
  assign staged_copy[1] = lane_copy[17:9];
  always_comb begin
    next_head_high = 7'd0;
    next_head_low = 7'd0;
    for (int o = 0; o < 8; o++) begin
      next_head_high = next_head_high | ({7{next_select_output[o]}} & head_high[o]);
      next_head_low = next_head_low | ({7{next_select_output[o]}} & head_low[o]);
      credit_nonzero[o] = credit_count[o] != 5'd0;
    end
  end

  assign next_stored_high = (stored_high & next_select_output) != 8'd0;
  assign next_stored_low = (stored_low & next_select_output) != 8'd0;
  assign next_staged_high[0] = staged[0] && (staged_high[0] & next_select_output) != 8'd0;
  assign next_staged_high[1] = staged[1] && (staged_high[1] & next_select_output) != 8'd0;
  assign next_staged_low[0] = staged[0] && (staged_low[0] & next_select_output) != 8'd0;
  assign next_staged_low[1] = staged[1] && (staged_low[1] & next_select_output) != 8'd0;
  assign high_lookup_slot = next_head_high;
  assign low_lookup_slot = next_head_low;

  always_ff @(posedge clock) begin
    if (next_stored_high) begin
      candidate_high_slot <= next_head_high;
      candidate_high_copy <= high_lookup_copy;
    end else if (next_staged_high[0]) begin
      candidate_high_slot <= staged_slot[0];
      candidate_high_copy <= staged_copy[0];
    end else begin
      candidate_high_slot <= staged_slot[1];
      candidate_high_copy <= staged_copy[1];
    end
    if (next_stored_low) begin
      candidate_low_slot <= next_head_low;
      candidate_low_copy <= low_lookup_copy;
    end else if (next_staged_low[0]) begin
      candidate_low_slot <= staged_slot[0];
      candidate_low_copy <= staged_copy[0];
    end else begin
      candidate_low_slot <= staged_slot[1];
      candidate_low_copy <= staged_copy[1];
    end
  end

  // select, strict priority, bypassing the descriptors staged at the last edge
  assign high_available = candidate_high_valid || hit_select_high[0] || hit_select_high[1];
  assign low_available = candidate_low_valid || hit_select_low[0] || hit_select_low[1];
  assign high_slot = candidate_high_valid ? candidate_high_slot
                   : (hit_select_high[0] ? staged_slot[0] : staged_slot[1]);
  assign low_slot = candidate_low_valid ? candidate_low_slot
                  : (hit_select_low[0] ? staged_slot[0] : staged_slot[1]);
  assign select_valid = candidate_credit && !hold && (high_available || low_available);
  assign select_high = high_available;
  assign select_slot = high_available ? high_slot : low_slot;
  assign high_copy = candidate_high_valid ? candidate_high_copy
                   : (hit_select_high[0] ? staged_copy[0] : staged_copy[1]);
  assign low_copy = candidate_low_valid ? candidate_low_copy
                  : (hit_select_low[0] ? staged_copy[0] : staged_copy[1]);
  assign select_copy = high_available ? high_copy : low_copy;

  always_comb begin
    dequeue_high = (select_valid && select_high) ? select_output : 8'd0;
    dequeue_low = (select_valid && !select_high) ? select_output : 8'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      selected <= 1'b0;
    end else begin
      selected <= select_valid;
    end
  end

  always_ff @(posedge clock) begin
    selected_slot <= select_slot;
    selected_output <= select_output;
  end

  // each egress port keeps the rewrite data of its copy from the select edge
  assign copy_load = select_valid ? select_output : 8'd0;
  assign copy = select_copy;

  always_comb begin
    egress_start = selected ? selected_output : 8'd0;
  end

  // downstream credits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_register <= 8'd0;
    end else begin
      credit_register <= egress_credit;
    end
  end

  assign credit_seen = credit_register;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int o = 0; o < 8; o++) begin
        credit_count[o] <= 5'd0;
      end
    end else begin
      for (int o = 0; o < 8; o++) begin
        logic [5:0] sum;
        sum = 6'(credit_count[o]) + 6'(credit_register[o]);
        if (dequeue_high[o] || dequeue_low[o]) begin
          sum = sum - 6'd1;
        end
        if (sum > 6'(downstream_limit)) begin
          credit_count[o] <= downstream_limit;
        end else begin
          credit_count[o] <= sum[4:0];
        end
      end
    end
  end

endmodule
