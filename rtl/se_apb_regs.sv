module se_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        clk_core,
  // synchronized core reset, also the source of the core-running flag in apb_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  // an access starts at its setup phase, or at its access phase when the setup fell in this side's reset
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  // reserved bits of a write are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [1:0]  cfg_stage,
  output logic        cfg_distribution,
  output logic        cfg_hold,
  output logic [4:0]  cfg_downstream_limit,
  output logic [39:0] cfg_credit_limit,
  output logic [7:0]  cmd_resync,
  output logic        cmd_switch,
  output logic        cmd_switch_rate,

  input  logic        st_drained,
  input  logic        st_active_rate,
  input  logic        st_switch_pending,
  input  logic        st_started,
  input  logic [39:0] st_held,
  input  logic [39:0] st_upstream,
  input  logic [7:0]  ev_cell_in,
  input  logic [7:0]  ev_header_error,
  input  logic [7:0]  ev_credit_violation,
  input  logic [7:0]  ev_frame_error,
  input  logic [7:0]  ev_cell_out,
  input  logic        ev_slot_error,
  input  logic        ev_switch_error
);

  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
  localparam int COUNTERS = 42;
  localparam int SLOT_ERROR_COUNTER = 40;
  localparam int SWITCH_ERROR_COUNTER = 41;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE,
    APB_DRAIN
  } apb_state_t;

  typedef struct packed {
    logic       id;
    logic       control;
    logic       status;
    logic       switch_command;
    logic       downstream_limit;
    logic       resync;
    logic       credit_limit;
    logic       credit_state;
    logic       counter;
    logic       error;
    logic [2:0] port;
    logic [5:0] counter_index;
  } selection_t;

  // apb side
  logic        apb_reset_sync_n;
  logic        core_running;
  logic        acknowledge_seen;
  apb_state_t  apb_state;
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [8:0]  request_data;
  logic        request_strobe_full;

  // core side
  logic        request_seen;
  logic        armed;
  logic        busy;
  logic        executing;
  logic        acknowledge;
  logic [11:0] access_address;
  logic        access_write;
  logic [8:0]  access_data;
  logic        access_strobe_full;
  logic [31:0] response_data;
  logic        response_error;

  // decode
  logic [9:0]  word;
  logic [2:0]  port;
  logic        aligned;
  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_switch;
  logic        is_downstream_limit;
  logic        is_resync;
  logic        is_slot_errors;
  logic        is_switch_errors;
  logic        is_credit_limit;
  logic        is_credit_state;
  logic        is_port_counter;
  logic        is_counter;
  logic        mapped;
  logic        read_only;
  logic        limit_too_large;
  logic        switch_refused;
  logic        access_error;
  logic        write_done;
  logic [5:0]  counter_index;
  selection_t  selection;
  logic [31:0] read_value;

  // registers and counters
  logic [4:0]          credit_limit [8];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_low_full;
  logic [COUNTERS-1:0] counter_full;
  logic [31:0]         counter [COUNTERS];

  se_reset_sync u_apb_reset (
    .clock(apb_clk),
    .reset_n(apb_reset_n),
    .test_mode(test_mode),
    .reset_sync_n(apb_reset_sync_n)
  );

  // core reset seen in apb_clk, asserted at once and released two apb_clk edges after the core
  se_reset_sync u_core_running (
    .clock(apb_clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .reset_sync_n(core_running)
  );

  // no reset on the handshake synchronizers, so each side sees the other's true level after its own reset
  se_sync u_acknowledge_sync (
    .clock(apb_clk),
    .reset_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  se_sync u_request_sync (
    .clock(clk_core),
    .reset_n(1'b1),
    .data_in(request),
    .data_out(request_seen)
  );

  // apb slave
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_sync_n) begin
      apb_state <= APB_DRAIN;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel) begin
            if (core_running) begin
              apb_state <= APB_WAIT;
            end else begin
              apb_state <= APB_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end
          end
        end
        APB_WAIT: begin
          if (!core_running) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (request && acknowledge_seen) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
          end
        end
        APB_DONE: begin
          apb_state <= APB_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
        // with the core in reset nothing is left to drain; the acknowledge
        // level is not read then, since at power-on it is unknown until
        // clk_core first runs
        default: begin
          if (!core_running || (!request && !acknowledge_seen)) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // the request survives a reset of this side alone and is drained, so that no later access takes its answer
  always_ff @(posedge apb_clk) begin
    if (!core_running) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (apb_reset_sync_n && apb_state == APB_WAIT && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // request held stable while the handshake runs
  always_ff @(posedge apb_clk) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata[8:0];
      request_strobe_full <= &apb_pstrb;
    end
  end

  // core side handshake
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      executing <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      // a request still high from before the reset is never served
      if (!request_seen) begin
        armed <= 1'b1;
      end
      busy <= armed && request_seen && !acknowledge && !busy && !executing;
      executing <= busy;
      if (executing) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (armed && request_seen && !acknowledge && !busy && !executing) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
      access_strobe_full <= request_strobe_full;
    end
  end

  // address decode
  assign word = access_address[11:2];
  assign port = word[2:0];
  assign aligned = access_address[1:0] == 2'd0;
  assign is_id = word == 10'h000;
  assign is_control = word == 10'h001;
  assign is_status = word == 10'h002;
  assign is_switch = word == 10'h003;
  assign is_downstream_limit = word == 10'h004;
  assign is_resync = word == 10'h005;
  assign is_slot_errors = word == 10'h006;
  assign is_switch_errors = word == 10'h007;
  assign is_credit_limit = word[9:3] == 7'h02;
  assign is_credit_state = word[9:3] == 7'h03;
  assign is_port_counter = word[9:6] == 4'h1 && word[5:0] < 6'd40;
  assign is_counter = is_port_counter || is_slot_errors || is_switch_errors;
  assign mapped = aligned && (is_id || is_control || is_status || is_switch || is_downstream_limit || is_resync
                              || is_credit_limit || is_credit_state || is_counter);
  assign read_only = is_id || is_status || is_credit_state;
  assign limit_too_large = (is_credit_limit || is_downstream_limit) && access_data[4:0] > 5'd16;
  assign switch_refused = is_switch && !(cfg_hold && st_drained);
  assign access_error = !mapped || access_write && (read_only || !access_strobe_full || limit_too_large || switch_refused);
  assign write_done = executing && access_write && !selection.error;

  always_comb begin
    if (is_slot_errors) begin
      counter_index = 6'(SLOT_ERROR_COUNTER);
    end else if (is_switch_errors) begin
      counter_index = 6'(SWITCH_ERROR_COUNTER);
    end else begin
      counter_index = word[5:0];
    end
  end

  // decode registered, so that the read multiplexer starts from flops
  always_ff @(posedge clk_core) begin
    if (busy) begin
      selection.id <= is_id;
      selection.control <= is_control;
      selection.status <= is_status;
      selection.switch_command <= is_switch;
      selection.downstream_limit <= is_downstream_limit;
      selection.resync <= is_resync;
      selection.credit_limit <= is_credit_limit;
      selection.credit_state <= is_credit_state;
      selection.counter <= is_counter;
      selection.error <= access_error;
      selection.port <= port;
      selection.counter_index <= counter_index;
    end
  end

  always_comb begin
    read_value = '0;
    if (selection.id) begin
      read_value = ID_VALUE;
    end else if (selection.control) begin
      read_value[1:0] = cfg_stage;
      read_value[4] = cfg_distribution;
      read_value[8] = cfg_hold;
    end else if (selection.status) begin
      read_value[3:0] = {st_started, st_switch_pending, st_active_rate, st_drained};
    end else if (selection.downstream_limit) begin
      read_value[4:0] = cfg_downstream_limit;
    end else if (selection.credit_limit) begin
      read_value[4:0] = credit_limit[selection.port];
    end else if (selection.credit_state) begin
      read_value[4:0] = st_held[5*selection.port +: 5];
      read_value[12:8] = st_upstream[5*selection.port +: 5];
    end else if (selection.counter) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (selection.counter_index == 6'(index)) begin
          read_value = counter[index];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (executing) begin
      response_error <= selection.error;
      response_data <= selection.error || access_write ? 32'd0 : read_value;
    end
  end

  // configuration
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cfg_stage <= 2'd0;
      cfg_distribution <= 1'b0;
      cfg_hold <= 1'b0;
      cfg_downstream_limit <= 5'd16;
      for (int p = 0; p < 8; p++) begin
        credit_limit[p] <= 5'd16;
      end
    end else if (write_done) begin
      if (selection.control) begin
        cfg_stage <= access_data[1:0];
        cfg_distribution <= access_data[4];
        cfg_hold <= access_data[8];
      end
      if (selection.downstream_limit) begin
        cfg_downstream_limit <= access_data[4:0];
      end
      if (selection.credit_limit) begin
        credit_limit[selection.port] <= access_data[4:0];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_limit
    assign cfg_credit_limit[5*p +: 5] = credit_limit[p];
  end

  // commands, one cycle each
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cmd_resync <= '0;
      cmd_switch <= 1'b0;
      cmd_switch_rate <= 1'b0;
    end else begin
      cmd_resync <= write_done && selection.resync ? access_data[7:0] : 8'd0;
      cmd_switch <= write_done && selection.switch_command;
      if (write_done && selection.switch_command) begin
        cmd_switch_rate <= access_data[0];
      end
    end
  end

  // saturating event counters, where a clear wins over an event in the same cycle
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= {ev_switch_error, ev_slot_error, ev_cell_out, ev_frame_error, ev_credit_violation,
                        ev_header_error, ev_cell_in};
    end
  end

  // the clear is registered, and each count runs as two 16-bit halves whose carry and full state are kept as
  // flags, so that no 32-bit carry chain or compare sits between two counter registers
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] <= core_reset_n && write_done && selection.counter && selection.counter_index == 6'(index);
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk_core) begin
      if (!core_reset_n || counter_clear[index]) begin
        counter[index] <= '0;
        counter_low_full[index] <= 1'b0;
        counter_full[index] <= 1'b0;
      end else if (counter_event[index] && !counter_full[index]) begin
        counter[index][15:0] <= counter[index][15:0] + 16'd1;
        counter[index][31:16] <= counter[index][31:16] + 16'(counter_low_full[index]);
        counter_low_full[index] <= counter[index][15:0] == 16'hFFFE;
        counter_full[index] <= counter[index] == 32'hFFFF_FFFE;
      end
    end
  end

endmodule
