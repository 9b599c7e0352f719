module se_occupancy_rank (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [7:0] first_added,
  input  logic [7:0] second_added,
  input  logic [7:0] removed,
  input  logic [7:0] first_copies,
  output logic [7:0] first_choice,
  output logic [7:0] second_choice
);

  localparam int PAIRS = 28;

  // queued pointers of each output, and for every pair of outputs i < j the order of their counts (below,
  // at most equal, at most one above) in flops of its own, so that a staging reads the order without a compare
  logic [6:0]        occupancy [8];
  logic [3:0]        step [8];
  logic [PAIRS-1:0]  below;
  logic [PAIRS-1:0]  not_above;
  logic [PAIRS-1:0]  within_one;
  logic [PAIRS-1:0]  next_below;
  logic [PAIRS-1:0]  next_not_above;
  logic [PAIRS-1:0]  next_within_one;

  function automatic int pair(input int i, input int j);
    return 7 * i - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  // i wins against j when its count is lower, or equal and i has the lower index; the order flops hold the
  // pair with the lower index first, and the first lane's copy adds one to an output
  function automatic logic wins(input logic lower, input logic own_added, input logic other_added,
                                input logic pair_below, input logic pair_not_above, input logic pair_within_one);
    logic beats;
    case ({own_added, other_added})
      2'b10: beats = lower ? pair_below : !pair_within_one;
      2'b01: beats = lower ? pair_within_one : !pair_below;
      default: beats = lower ? pair_not_above : !pair_not_above;
    endcase
    return beats;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_choice[i] = 1'b1;
      second_choice[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          first_choice[i] = first_choice[i] && not_above[pair(i, j)];
          second_choice[i] = second_choice[i] && wins(1'b1, first_copies[i], first_copies[j],
                                                      below[pair(i, j)], not_above[pair(i, j)], within_one[pair(i, j)]);
        end else if (i > j) begin
          first_choice[i] = first_choice[i] && !not_above[pair(j, i)];
          second_choice[i] = second_choice[i] && wins(1'b0, first_copies[i], first_copies[j],
                                                      below[pair(j, i)], not_above[pair(j, i)], within_one[pair(j, i)]);
        end
      end
    end
  end

  // every change that a cycle can make is added in advance, and the cycle's stagings and select only pick
  // one sum. step[o] is one-hot over the change of output o: -1, 0, +1, +2
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [1:0] added;
      added = 2'(first_added[o]) + 2'(second_added[o]);
      step[o][0] = removed[o] && added == 2'd0;
      step[o][1] = removed[o] ? added == 2'd1 : added == 2'd0;
      step[o][2] = removed[o] ? added == 2'd2 : added == 2'd1;
      step[o][3] = !removed[o] && added == 2'd2;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        logic [6:0]        shift;
        logic [8:0]        at_most;
        logic signed [7:0] difference;
        logic signed [7:0] bound;
        shift = 7'd0;
        for (int own = 0; own < 4; own++) begin
          for (int other = 0; other < 4; other++) begin
            shift[own - other + 3] = shift[own - other + 3] | (step[i][own] & step[j][other]);
          end
        end
        difference = 8'(occupancy[i]) - 8'(occupancy[j]);
        for (int m = -4; m <= 4; m++) begin
          bound = 8'(m);
          at_most[m + 4] = difference <= bound;
        end
        next_below[pair(i, j)] = 1'b0;
        next_not_above[pair(i, j)] = 1'b0;
        next_within_one[pair(i, j)] = 1'b0;
        for (int k = 0; k < 7; k++) begin
          next_below[pair(i, j)] = next_below[pair(i, j)] | (shift[k] & at_most[6 - k]);
          next_not_above[pair(i, j)] = next_not_above[pair(i, j)] | (shift[k] & at_most[7 - k]);
          next_within_one[pair(i, j)] = next_within_one[pair(i, j)] | (shift[k] & at_most[8 - k]);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int o = 0; o < 8; o++) begin
        occupancy[o] <= 7'd0;
      end
      below <= '0;
      not_above <= '1;
      within_one <= '1;
    end else begin
      for (int o = 0; o < 8; o++) begin
        occupancy[o] <= ({7{step[o][0]}} & (occupancy[o] - 7'd1))
                      | ({7{step[o][1]}} & occupancy[o])
                      | ({7{step[o][2]}} & (occupancy[o] + 7'd1))
                      | ({7{step[o][3]}} & (occupancy[o] + 7'd2));
      end
      below <= next_below;
      not_above <= next_not_above;
      within_one <= next_within_one;
    end
  end

endmodule
