module sheki_se #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk_fast,
  input  logic        clk_slow,
  input  logic        apb_clk,
  input  logic        scan_clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic [63:0] ingress0_data,
  input  logic        ingress0_valid,
  input  logic [63:0] ingress1_data,
  input  logic        ingress1_valid,
  input  logic [63:0] ingress2_data,
  input  logic        ingress2_valid,
  input  logic [63:0] ingress3_data,
  input  logic        ingress3_valid,
  input  logic [63:0] ingress4_data,
  input  logic        ingress4_valid,
  input  logic [63:0] ingress5_data,
  input  logic        ingress5_valid,
  input  logic [63:0] ingress6_data,
  input  logic        ingress6_valid,
  input  logic [63:0] ingress7_data,
  input  logic        ingress7_valid,
  input  logic        ingress_slot,
  output logic        ingress0_credit,
  output logic        ingress1_credit,
  output logic        ingress2_credit,
  output logic        ingress3_credit,
  output logic        ingress4_credit,
  output logic        ingress5_credit,
  output logic        ingress6_credit,
  output logic        ingress7_credit,
  output logic [63:0] egress0_data,
  output logic        egress0_valid,
  output logic [63:0] egress1_data,
  output logic        egress1_valid,
  output logic [63:0] egress2_data,
  output logic        egress2_valid,
  output logic [63:0] egress3_data,
  output logic        egress3_valid,
  output logic [63:0] egress4_data,
  output logic        egress4_valid,
  output logic [63:0] egress5_data,
  output logic        egress5_valid,
  output logic [63:0] egress6_data,
  output logic        egress6_valid,
  output logic [63:0] egress7_data,
  output logic        egress7_valid,
  input  logic        egress0_credit,
  input  logic        egress1_credit,
  input  logic        egress2_credit,
  input  logic        egress3_credit,
  input  logic        egress4_credit,
  input  logic        egress5_credit,
  input  logic        egress6_credit,
  input  logic        egress7_credit,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  logic         clk_core;
  logic         core_reset_sync_n;
  logic         rate_select;
  logic         active_rate;
  logic         switch_request;
  logic         switch_rate;
  logic         hold;
  logic         drained;
  logic         switch_pending;
  logic         ev_switch_error;
  logic [2:0]   phase;
  logic [2:0]   next_phase;
  logic         started;
  logic         ev_slot_error;

  logic [1:0]   cfg_stage;
  logic         cfg_distribution;
  logic         cfg_hold;
  logic [4:0]   cfg_downstream_limit;
  logic [39:0]  cfg_credit_limit;
  logic [7:0]   cmd_resync;
  logic         cmd_switch;
  logic         cmd_switch_rate;

  logic [511:0] ingress_data;
  logic [7:0]   ingress_valid;
  logic [7:0]   ingress_credit;
  logic [511:0] egress_data;
  logic [7:0]   egress_valid;
  logic [7:0]   egress_credit;

  logic [7:0]   beat_valid;
  logic [511:0] header;
  logic [7:0]   header_error;
  logic [63:0]  route_mask;
  logic [7:0]   rewrite;
  logic [7:0]   pointer_valid;
  logic [55:0]  pointer_slot;
  logic [7:0]   credit_available;
  logic [7:0]   credit_used;
  logic [7:0]   accept;
  logic [7:0]   take;
  logic [7:0]   owed;
  logic [7:0]   release_held;
  logic [7:0]   recycle;
  logic [55:0]  recycle_slot;
  logic [7:0]   head_valid;
  logic [7:0]   head_stageable;
  logic [7:0]   head_discard;
  logic [55:0]  head_slot;
  logic [63:0]  head_mask;
  logic [7:0]   head_priority;
  logic [7:0]   head_distribution;
  logic [7:0]   head_rewrite;
  logic [15:0]  head_stage;
  logic [7:0]   pop;
  logic [7:0]   port_write_enable;
  logic [55:0]  port_write_slot;
  logic [511:0] port_write_data;
  logic [7:0]   bank_write_enable;
  logic [55:0]  bank_write_address;
  logic [511:0] bank_write_data;
  logic [7:0]   bank_read_enable;
  logic [55:0]  bank_read_address;
  logic [511:0] bank_read_data;
  logic [511:0] output_data;

  logic [1:0]   lane_enqueue;
  logic [1:0]   lane_discard;
  logic [5:0]   lane_port;
  logic [13:0]  lane_slot;
  logic [5:0]   lane_copies;
  logic [17:0]  lane_copy;
  logic         select_valid;
  logic [6:0]   select_slot;
  logic         selected;
  logic [6:0]   selected_slot;
  logic [7:0]   egress_start;
  logic [6:0]   high_lookup_slot;
  logic [6:0]   low_lookup_slot;
  logic [8:0]   high_lookup_copy;
  logic [8:0]   low_lookup_copy;
  logic [7:0]   copy_load;
  logic [8:0]   copy;
  logic [7:0]   egress_busy;
  logic [7:0]   credit_seen;

  logic         credits_settled;
  logic [39:0]  held_count;
  logic [39:0]  upstream_count;
  logic [7:0]   ev_cell_in;
  logic [7:0]   ev_header_error;
  logic [7:0]   ev_credit_violation;
  logic [7:0]   ev_frame_error;
  logic [7:0]   ev_cell_out;

  // pins to port vectors
  assign ingress_data[63:0] = ingress0_data;
  assign ingress_data[127:64] = ingress1_data;
  assign ingress_data[191:128] = ingress2_data;
  assign ingress_data[255:192] = ingress3_data;
  assign ingress_data[319:256] = ingress4_data;
  assign ingress_data[383:320] = ingress5_data;
  assign ingress_data[447:384] = ingress6_data;
  assign ingress_data[511:448] = ingress7_data;
  assign ingress_valid[0] = ingress0_valid;
  assign ingress_valid[1] = ingress1_valid;
  assign ingress_valid[2] = ingress2_valid;
  assign ingress_valid[3] = ingress3_valid;
  assign ingress_valid[4] = ingress4_valid;
  assign ingress_valid[5] = ingress5_valid;
  assign ingress_valid[6] = ingress6_valid;
  assign ingress_valid[7] = ingress7_valid;
  assign ingress0_credit = ingress_credit[0];
  assign ingress1_credit = ingress_credit[1];
  assign ingress2_credit = ingress_credit[2];
  assign ingress3_credit = ingress_credit[3];
  assign ingress4_credit = ingress_credit[4];
  assign ingress5_credit = ingress_credit[5];
  assign ingress6_credit = ingress_credit[6];
  assign ingress7_credit = ingress_credit[7];
  assign egress0_data = egress_data[63:0];
  assign egress1_data = egress_data[127:64];
  assign egress2_data = egress_data[191:128];
  assign egress3_data = egress_data[255:192];
  assign egress4_data = egress_data[319:256];
  assign egress5_data = egress_data[383:320];
  assign egress6_data = egress_data[447:384];
  assign egress7_data = egress_data[511:448];
  assign egress0_valid = egress_valid[0];
  assign egress1_valid = egress_valid[1];
  assign egress2_valid = egress_valid[2];
  assign egress3_valid = egress_valid[3];
  assign egress4_valid = egress_valid[4];
  assign egress5_valid = egress_valid[5];
  assign egress6_valid = egress_valid[6];
  assign egress7_valid = egress_valid[7];
  assign egress_credit[0] = egress0_credit;
  assign egress_credit[1] = egress1_credit;
  assign egress_credit[2] = egress2_credit;
  assign egress_credit[3] = egress3_credit;
  assign egress_credit[4] = egress4_credit;
  assign egress_credit[5] = egress5_credit;
  assign egress_credit[6] = egress6_credit;
  assign egress_credit[7] = egress7_credit;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // clocks and resets
  se_clock_mux u_clock_mux (
    .clk_fast(clk_fast),
    .clk_slow(clk_slow),
    .scan_clk(scan_clk),
    .core_reset_n(core_reset_n),
    .apb_reset_n(apb_reset_n),
    .test_mode(test_mode),
    .switch_request(switch_request),
    .switch_rate(switch_rate),
    .clk_core(clk_core),
    .rate_select(rate_select),
    .active_rate(active_rate)
  );

  se_reset_sync u_core_reset (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .reset_sync_n(core_reset_sync_n)
  );

  se_rate_control u_rate_control (
    .clock(clk_core),
    .reset_n(core_reset_sync_n),
    .cfg_hold(cfg_hold),
    .cmd_switch(cmd_switch),
    .cmd_switch_rate(cmd_switch_rate),
    .ingress_valid(beat_valid),
    .egress_credit(credit_seen),
    .egress_idle(egress_busy == 8'd0),
    .credits_settled(credits_settled),
    .rate_select(rate_select),
    .active_rate(active_rate),
    .hold(hold),
    .drained(drained),
    .switch_pending(switch_pending),
    .switch_request(switch_request),
    .switch_rate(switch_rate),
    .ev_switch_error(ev_switch_error)
  );

  se_apb_regs u_registers (
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .clk_core(clk_core),
    .core_reset_n(core_reset_sync_n),
    .test_mode(test_mode),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_stage(cfg_stage),
    .cfg_distribution(cfg_distribution),
    .cfg_hold(cfg_hold),
    .cfg_downstream_limit(cfg_downstream_limit),
    .cfg_credit_limit(cfg_credit_limit),
    .cmd_resync(cmd_resync),
    .cmd_switch(cmd_switch),
    .cmd_switch_rate(cmd_switch_rate),
    .st_drained(drained),
    .st_active_rate(active_rate),
    .st_switch_pending(switch_pending),
    .st_started(started),
    .st_held(held_count),
    .st_upstream(upstream_count),
    .ev_cell_in(ev_cell_in),
    .ev_header_error(ev_header_error),
    .ev_credit_violation(ev_credit_violation),
    .ev_frame_error(ev_frame_error),
    .ev_cell_out(ev_cell_out),
    .ev_slot_error(ev_slot_error),
    .ev_switch_error(ev_switch_error)
  );

  // cell cycle
  se_cell_phase u_phase (
    .clock(clk_core),
    .reset_n(core_reset_sync_n),
    .slot_marker(ingress_slot),
    .drained(drained),
    .phase(phase),
    .next_phase(next_phase),
    .started(started),
    .slot_error(ev_slot_error)
  );

  // ingress ports and routing
  for (genvar p = 0; p < 8; p++) begin : g_ingress
    se_ingress_port #(
      .PORT(p)
    ) u_port (
      .clock(clk_core),
      .reset_n(core_reset_sync_n),
      .scan_enable(scan_enable),
      .next_phase(next_phase),
      .started(started),
      .ingress_data(ingress_data[64*p +: 64]),
      .ingress_valid(ingress_valid[p]),
      .beat_valid(beat_valid[p]),
      .header(header[64*p +: 64]),
      .header_error(header_error[p]),
      .route_mask(route_mask[8*p +: 8]),
      .rewrite(rewrite[p]),
      .distribution(cfg_distribution),
      .stage(cfg_stage),
      .pointer_valid(pointer_valid[p]),
      .pointer_slot(pointer_slot[7*p +: 7]),
      .credit_available(credit_available[p]),
      .credit_used(credit_used[p]),
      .accept(accept[p]),
      .take(take[p]),
      .owed(owed[p]),
      .recycle(recycle[p]),
      .release_held(release_held[p]),
      .recycle_slot(recycle_slot[7*p +: 7]),
      .head_valid(head_valid[p]),
      .head_stageable(head_stageable[p]),
      .head_discard(head_discard[p]),
      .head_slot(head_slot[7*p +: 7]),
      .head_mask(head_mask[8*p +: 8]),
      .head_priority(head_priority[p]),
      .head_distribution(head_distribution[p]),
      .head_rewrite(head_rewrite[p]),
      .head_stage(head_stage[2*p +: 2]),
      .pop(pop[p]),
      .write_enable(port_write_enable[p]),
      .write_slot(port_write_slot[7*p +: 7]),
      .write_data(port_write_data[64*p +: 64]),
      .ev_cell_in(ev_cell_in[p]),
      .ev_header_error(ev_header_error[p]),
      .ev_credit_violation(ev_credit_violation[p]),
      .ev_frame_error(ev_frame_error[p])
    );

    se_route u_route (
      .header(header[64*p +: 64]),
      .stage(cfg_stage),
      .distribution(cfg_distribution),
      .header_error(header_error[p]),
      .route_mask(route_mask[8*p +: 8]),
      .rewrite(rewrite[p])
    );
  end

  // cell buffer and crossbars
  se_write_crossbar u_write_crossbar (
    .clock(clk_core),
    .next_phase(next_phase),
    .port_enable(port_write_enable),
    .port_slot(port_write_slot),
    .port_data(port_write_data),
    .bank_enable(bank_write_enable),
    .bank_address(bank_write_address),
    .bank_data(bank_write_data)
  );

  se_cell_buffer u_cell_buffer (
    .clock(clk_core),
    .reset_n(core_reset_sync_n),
    .scan_enable(scan_enable),
    .write_enable(bank_write_enable),
    .write_address(bank_write_address),
    .write_data(bank_write_data),
    .read_enable(bank_read_enable),
    .read_address(bank_read_address),
    .read_data(bank_read_data)
  );

  se_read_crossbar u_read_crossbar (
    .clock(clk_core),
    .reset_n(core_reset_sync_n),
    .phase(phase),
    .select_valid(select_valid),
    .select_slot(select_slot),
    .bank_enable(bank_read_enable),
    .bank_address(bank_read_address),
    .bank_data(bank_read_data),
    .output_data(output_data)
  );

  // slots, queues and select
  se_slot_manager u_slot_manager (
    .clock(clk_core),
    .reset_n(core_reset_sync_n),
    .started(started),
    .credit_limit(cfg_credit_limit),
    .resync(cmd_resync),
    .credit_used(credit_used),
    .accept(accept),
    .take(take),
    .owed(owed),
    .recycle(recycle),
    .release_held(release_held),
    .recycle_slot(recycle_slot),
    .pointer_valid(pointer_valid),
    .pointer_slot(pointer_slot),
    .credit_available(credit_available),
    .ingress_credit(ingress_credit),
    .lane_enqueue(lane_enqueue),
    .lane_discard(lane_discard),
    .lane_port(lane_port),
    .lane_slot(lane_slot),
    .lane_copies(lane_copies),
    .lane_copy(lane_copy),
    .selected(selected),
    .selected_slot(selected_slot),
    .high_lookup_slot(high_lookup_slot),
    .low_lookup_slot(low_lookup_slot),
    .high_lookup_copy(high_lookup_copy),
    .low_lookup_copy(low_lookup_copy),
    .credits_settled(credits_settled),
    .held_count(held_count),
    .upstream_count(upstream_count)
  );

  se_output_scheduler #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_scheduler (
    .clock(clk_core),
    .reset_n(core_reset_sync_n),
    .next_phase(next_phase),
    .hold(hold),
    .downstream_limit(cfg_downstream_limit),
    .egress_credit(egress_credit),
    .credit_seen(credit_seen),
    .head_valid(head_valid),
    .head_stageable(head_stageable),
    .head_discard(head_discard),
    .head_priority(head_priority),
    .head_distribution(head_distribution),
    .head_rewrite(head_rewrite),
    .head_slot(head_slot),
    .head_stage(head_stage),
    .head_mask(head_mask),
    .pop(pop),
    .lane_enqueue(lane_enqueue),
    .lane_discard(lane_discard),
    .lane_port(lane_port),
    .lane_slot(lane_slot),
    .lane_copies(lane_copies),
    .lane_copy(lane_copy),
    .select_valid(select_valid),
    .select_slot(select_slot),
    .selected(selected),
    .selected_slot(selected_slot),
    .high_lookup_slot(high_lookup_slot),
    .low_lookup_slot(low_lookup_slot),
    .high_lookup_copy(high_lookup_copy),
    .low_lookup_copy(low_lookup_copy),
    .egress_start(egress_start),
    .copy_load(copy_load),
    .copy(copy)
  );

  // egress ports
  for (genvar o = 0; o < 8; o++) begin : g_egress
    se_egress_port #(
      .OUTPUT(o)
    ) u_port (
      .clock(clk_core),
      .reset_n(core_reset_sync_n),
      .scan_enable(scan_enable),
      .copy_load(copy_load[o]),
      .copy(copy),
      .start(egress_start[o]),
      .read_data(output_data[64*o +: 64]),
      .egress_data(egress_data[64*o +: 64]),
      .egress_valid(egress_valid[o]),
      .busy(egress_busy[o]),
      .ev_cell_out(ev_cell_out[o])
    );
  end

endmodule
