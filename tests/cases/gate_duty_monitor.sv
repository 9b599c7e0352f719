// counts, in each window of the bench's window_on and recording flags, the
// rising clock edges and those with the enable high; the flags never change
// at a rising edge of clk_core, so no counted edge meets a change

module gate_duty_monitor (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FLAGS = 2;
  localparam string FLAG_NAME [FLAGS] = '{"window_on", "recording"};

  // the bench's flags, read through the top
  wire [FLAGS-1:0] open_flag = {sheki_se_tb.recording, sheki_se_tb.window_on};

  int unsigned windows [FLAGS] = '{default: 0};
  time opened [FLAGS];
  int unsigned edges [FLAGS];
  int unsigned high [FLAGS];
  int unsigned unknown [FLAGS];
  int unsigned test_on [FLAGS];

  // the gate's path below the design under test: this instance's path
  // without the bench top, the design instance and this monitor's own name
  function automatic string below_design(string path);
    int dots;
    int from;
    int to;
    dots = 0;
    from = 0;
    to = path.len();
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2)
          from = i + 1;
        to = i;
      end
    end
    return path.substr(from, to - 1);
  endfunction

  string here = $sformatf("%m");

  for (genvar f = 0; f < FLAGS; f++) begin : g_flag
    always @(posedge open_flag[f]) begin
      windows[f]++;
      opened[f] = $time;
      edges[f] = 0;
      high[f] = 0;
      unknown[f] = 0;
      test_on[f] = 0;
    end

    always @(negedge open_flag[f]) begin
      $display("GATE_DUTY %s %0d %s %0d %0d %0d %0d %0d %0d", FLAG_NAME[f], windows[f], below_design(here),
               opened[f], $time, edges[f], high[f], unknown[f], test_on[f]);
    end

    always @(posedge clock) begin
      if (open_flag[f]) begin
        edges[f]++;
        if (enable === 1'b1)
          high[f]++;
        else if (enable !== 1'b0)
          unknown[f]++;
        if (test_enable !== 1'b0)
          test_on[f]++;
      end
    end
  end

endmodule

bind se_clock_gate gate_duty_monitor u_duty_monitor (
  .clock(clock),
  .enable(enable),
  .test_enable(test_enable)
);
