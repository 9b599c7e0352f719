module se_slot_manager (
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
  output logic [7:0]   pointer_valid,
  output logic [55:0]  pointer_slot,
  output logic [7:0]   credit_available,
  output logic [7:0]   ingress_credit,

  input  logic [1:0]   lane_enqueue,
  input  logic [1:0]   lane_discard,
  input  logic [5:0]   lane_port,
  input  logic [13:0]  lane_slot,
  input  logic [5:0]   lane_copies,
  input  logic [17:0]  lane_copy,

  input  logic         selected,
  input  logic [6:0]   selected_slot,
  input  logic [6:0]   high_lookup_slot,
  input  logic [6:0]   low_lookup_slot,
  output logic [8:0]   high_lookup_copy,
  output logic [8:0]   low_lookup_copy,

  output logic         credits_settled,
  output logic [39:0]  held_count,
  output logic [39:0]  upstream_count
);

  logic [127:0] free_map;
  logic [127:0] free_next;
  logic [127:0] released;
  logic [127:0] lower_free;
  logic [127:0] upper_free;
  logic [127:0] low_onehot;
  logic [127:0] high_onehot;
  logic [6:0]   low_index;
  logic [6:0]   high_index;
  logic         any_free;
  logic         two_free;

  logic [2:0]   references [128];
  logic [2:0]   sources [128];
  logic [8:0]   copy_data [128];

  logic [4:0]   held [8];
  logic [4:0]   upstream [8];
  logic [4:0]   limit [8];
  logic [7:0]   request;
  logic [7:0]   room;
  logic [7:0]   room_seen;
  logic [7:0]   send;
  logic [7:0]   order_upper;
  logic [7:0]   first_pick;
  logic [7:0]   last_pick;
  logic [7:0]   low_grant;
  logic [7:0]   high_grant;
  logic         first_found;
  logic         second_found;
  logic [2:0]   first_port;
  logic [2:0]   second_port;
  logic         first_grant;
  logic         second_grant;
  logic         last_copy;
  logic [127:0] selected_onehot;
  logic [127:0] last_copies;
  logic [2:0]   release_port;
  logic [7:0]   release_select;
  logic [7:0]   released_input;
  logic [7:0]   release_discard;

  // find the lowest and the highest free slot
  always_comb begin
    logic [127:0] prefix;
    logic [127:0] suffix;
    prefix = free_map;
    suffix = free_map;
    for (int shift = 1; shift < 128; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
      suffix = suffix | (suffix >> shift);
    end
    lower_free = prefix << 1;
    upper_free = suffix >> 1;
  end

  assign low_onehot = free_map & ~lower_free;
  assign high_onehot = free_map & ~upper_free;
  assign any_free = free_map != 128'd0;
  assign two_free = (free_map & lower_free) != 128'd0;

  always_comb begin
    low_index = 7'd0;
    high_index = 7'd0;
    for (int i = 0; i < 128; i++) begin
      low_index = low_index | ({7{low_onehot[i]}} & 7'(i));
      high_index = high_index | ({7{high_onehot[i]}} & 7'(i));
    end
  end

  // a port asks for a slot only while its credits allow one more cell. it also asks in the cycle of a cut
  // unless the cut returns its slot, since the next cell's bank 0 write can come seven cycles after the take
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      limit[p] = credit_limit[5*p +: 5];
      room[p] = 6'(held[p]) + 6'(upstream[p]) < 6'(limit[p]);
      send[p] = started && room[p] && (pointer_valid[p] || upstream[p] != 5'd0);
      request[p] = !pointer_valid[p] && !recycle[p] && (upstream[p] != 5'd0 || room_seen[p] || owed[p]);
    end
  end

  // no input owes its upstream a credit
  assign credits_settled = room == 8'd0;

  // the request may use last cycle's room: the sum grows only by a credit sent, which leaves the upstream
  // holding one, and every limit is at most 16, so a slot is still there for each cell
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      room_seen <= 8'd0;
    end else begin
      room_seen <= room;
    end
  end

  // two grants a cycle, to the first and the last requester in an order that starts one port later every
  // cycle. whether a grant happens depends only on how many ask, which keeps the free map fast
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] bits);
    logic [7:0] above;
    above = 8'd0;
    for (int i = 6; i >= 0; i--) begin
      above[i] = above[i + 1] | bits[i + 1];
    end
    return bits & ~above;
  endfunction

  assign first_found = request != 8'd0;
  assign second_found = (request & (request - 8'd1)) != 8'd0;
  assign first_pick = (request & order_upper) != 8'd0 ? lowest(request & order_upper) : lowest(request);
  assign last_pick = (request & ~order_upper) != 8'd0 ? highest(request & ~order_upper) : highest(request);
  assign first_grant = first_found && any_free;
  assign second_grant = second_found && two_free;
  assign low_grant = first_grant ? first_pick : 8'd0;
  assign high_grant = second_grant ? last_pick : 8'd0;

  always_comb begin
    first_port = 3'd0;
    second_port = 3'd0;
    for (int p = 0; p < 8; p++) begin
      first_port = first_port | ({3{first_pick[p]}} & 3'(p));
      second_port = second_port | ({3{last_pick[p]}} & 3'(p));
    end
  end

  // ports at or above the first in order
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      order_upper <= 8'hff;
    end else if (order_upper == 8'h80) begin
      order_upper <= 8'hff;
    end else begin
      order_upper <= order_upper << 1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pointer_valid <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (low_grant[p] || high_grant[p] || recycle[p]) begin
          pointer_valid[p] <= 1'b1;
        end else if (take[p]) begin
          pointer_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 8; p++) begin
      if (low_grant[p]) begin
        pointer_slot[7*p +: 7] <= low_index;
      end else if (high_grant[p]) begin
        pointer_slot[7*p +: 7] <= high_index;
      end else if (recycle[p]) begin
        pointer_slot[7*p +: 7] <= recycle_slot[7*p +: 7];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 128; i++) begin
      if (first_grant && low_onehot[i]) begin
        sources[i] <= first_port;
      end else if (second_grant && high_onehot[i]) begin
        sources[i] <= second_port;
      end
    end
  end

  // copies left in each slot, written when staged; every slot counts down its own copies, so the select
  // reaches the free map without a read of the table
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      selected_onehot[i] = selected && selected_slot == 7'(i);
      last_copies[i] = selected_onehot[i] && references[i] == 3'd0;
    end
  end

  assign last_copy = last_copies != 128'd0;
  assign release_port = sources[selected_slot];
  assign high_lookup_copy = copy_data[high_lookup_slot];
  assign low_lookup_copy = copy_data[low_lookup_slot];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 128; i++) begin
      if (selected_onehot[i]) begin
        references[i] <= references[i] - 3'd1;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (lane_enqueue[l]) begin
        references[lane_slot[7*l +: 7]] <= lane_copies[3*l +: 3];
        copy_data[lane_slot[7*l +: 7]] <= lane_copy[9*l +: 9];
      end
    end
  end

  // free map: the last copy and discarded cells return their slots
  always_comb begin
    released = last_copies;
    for (int l = 0; l < 2; l++) begin
      if (lane_discard[l]) begin
        released[lane_slot[7*l +: 7]] = 1'b1;
      end
    end
    free_next = free_map;
    if (first_grant) begin
      free_next = free_next & ~low_onehot;
    end
    if (second_grant) begin
      free_next = free_next & ~high_onehot;
    end
    free_next = free_next | released;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_map <= {128{1'b1}};
    end else begin
      free_map <= free_next;
    end
  end

  // cells held and credits outstanding at each input
  always_comb begin
    release_select = 8'd0;
    release_select[release_port] = last_copy;
    release_discard = 8'd0;
    for (int l = 0; l < 2; l++) begin
      release_discard[lane_port[3*l +: 3]] = lane_discard[l];
    end
  end

  // the last copy's input is counted down one cycle after its slot is free again, which only returns
  // the credit a cycle later
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      released_input <= 8'd0;
    end else begin
      released_input <= release_select;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int p = 0; p < 8; p++) begin
        held[p] <= 5'd0;
        upstream[p] <= 5'd0;
      end
      ingress_credit <= 8'd0;
    end else begin
      ingress_credit <= send;
      for (int p = 0; p < 8; p++) begin
        held[p] <= held[p] + 5'(accept[p]) - 5'(release_held[p]) - 5'(released_input[p]) - 5'(release_discard[p]);
        if (resync[p]) begin
          upstream[p] <= 5'(send[p]);
        end else begin
          upstream[p] <= upstream[p] + 5'(send[p]) - 5'(credit_used[p]);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      // a pulse launched at the edge that captured beat 0 cannot have been seen by the upstream yet
      credit_available[p] = upstream[p] > 5'(ingress_credit[p]);
      held_count[5*p +: 5] = held[p];
      upstream_count[5*p +: 5] = upstream[p];
    end
  end

endmodule
