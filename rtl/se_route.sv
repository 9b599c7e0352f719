module se_route
  import se_pkg::*;
(
  input  logic [63:0] header,
  input  logic [1:0]  stage,
  input  logic        distribution,
  output logic        header_error,
  output logic [7:0]  route_mask,
  output logic        rewrite
);

  logic        multicast;
  logic [11:0] low;
  logic [11:0] high;
  logic [11:0] upper_digits;
  logic [2:0]  low_digit;
  logic [2:0]  high_digit;
  logic        check_error;
  logic        order_error;
  logic        digit_error;

  assign multicast = header[63];
  assign low = header[59:48];
  assign high = header[47:36];

  // header checks
  assign check_error = header_check(header[63:8]) != header[7:0];
  assign order_error = multicast && low > high;
  assign upper_digits = 12'hff8 << (3 * stage);
  assign digit_error = multicast && !distribution && ((low ^ high) & upper_digits) != 12'd0;
  assign header_error = check_error || order_error || digit_error;

  // digit of this stage
  always_comb begin
    case (stage)
      2'd0: begin
        low_digit = low[2:0];
        high_digit = high[2:0];
      end
      2'd1: begin
        low_digit = low[5:3];
        high_digit = high[5:3];
      end
      2'd2: begin
        low_digit = low[8:6];
        high_digit = high[8:6];
      end
      default: begin
        low_digit = low[11:9];
        high_digit = high[11:9];
      end
    endcase
  end

  // outputs covered by the range
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      if (multicast) begin
        route_mask[j] = 3'(j) >= low_digit && 3'(j) <= high_digit;
      end else begin
        route_mask[j] = 3'(j) == low_digit;
      end
    end
  end

  assign rewrite = multicast && !distribution;

endmodule
