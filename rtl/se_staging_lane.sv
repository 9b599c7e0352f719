module se_staging_lane (
  input  logic       present,
  input  logic       discard,
  input  logic       priority_high,
  input  logic [7:0] mask,
  input  logic [7:0] full_high,
  input  logic [7:0] full_low,
  input  logic [7:0] reserved_high,
  input  logic [7:0] reserved_low,
  output logic       blocked,
  output logic       enqueue,
  output logic [7:0] enqueue_high,
  output logic [7:0] enqueue_low
);

  logic [7:0] queue_high;
  logic [7:0] queue_low;

  // all copies go together, only when every marked queue has room
  assign queue_high = priority_high ? mask : 8'd0;
  assign queue_low = priority_high ? 8'd0 : mask;
  assign blocked = ((queue_high & (full_high | reserved_high)) != 8'd0)
                || ((queue_low & (full_low | reserved_low)) != 8'd0);
  assign enqueue = present && !discard && !blocked;
  assign enqueue_high = enqueue ? queue_high : 8'd0;
  assign enqueue_low = enqueue ? queue_low : 8'd0;

endmodule
