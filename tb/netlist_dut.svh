logic clk_fast = 1'b0;
logic clk_slow = 1'b0;
logic apb_clk = 1'b0;
logic scan_clk = 1'b0;
logic core_reset_n;
logic apb_reset_n;
logic test_mode;
logic scan_enable;
logic [15:0] scan_in;
wire [15:0] scan_out;
logic [7:0][63:0] ingress_data;
logic [7:0] ingress_valid;
logic ingress_slot;
wire [7:0] ingress_credit;
wire [7:0][63:0] egress_data;
wire [7:0] egress_valid;
logic [7:0] egress_credit;
logic [11:0] apb_paddr;
logic apb_psel;
logic apb_penable;
logic apb_pwrite;
logic [31:0] apb_pwdata;
logic [3:0] apb_pstrb;
logic [2:0] apb_pprot;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;

sheki_se dut (
  .clk_fast,
  .clk_slow,
  .apb_clk,
  .scan_clk,
  .core_reset_n,
  .apb_reset_n,
  .test_mode,
  .scan_enable,
  .scan_in,
  .scan_out,
  .ingress0_data(ingress_data[0]),
  .ingress0_valid(ingress_valid[0]),
  .ingress1_data(ingress_data[1]),
  .ingress1_valid(ingress_valid[1]),
  .ingress2_data(ingress_data[2]),
  .ingress2_valid(ingress_valid[2]),
  .ingress3_data(ingress_data[3]),
  .ingress3_valid(ingress_valid[3]),
  .ingress4_data(ingress_data[4]),
  .ingress4_valid(ingress_valid[4]),
  .ingress5_data(ingress_data[5]),
  .ingress5_valid(ingress_valid[5]),
  .ingress6_data(ingress_data[6]),
  .ingress6_valid(ingress_valid[6]),
  .ingress7_data(ingress_data[7]),
  .ingress7_valid(ingress_valid[7]),
  .ingress_slot,
  .ingress0_credit(ingress_credit[0]),
  .ingress1_credit(ingress_credit[1]),
  .ingress2_credit(ingress_credit[2]),
  .ingress3_credit(ingress_credit[3]),
  .ingress4_credit(ingress_credit[4]),
  .ingress5_credit(ingress_credit[5]),
  .ingress6_credit(ingress_credit[6]),
  .ingress7_credit(ingress_credit[7]),
  .egress0_data(egress_data[0]),
  .egress0_valid(egress_valid[0]),
  .egress1_data(egress_data[1]),
  .egress1_valid(egress_valid[1]),
  .egress2_data(egress_data[2]),
  .egress2_valid(egress_valid[2]),
  .egress3_data(egress_data[3]),
  .egress3_valid(egress_valid[3]),
  .egress4_data(egress_data[4]),
  .egress4_valid(egress_valid[4]),
  .egress5_data(egress_data[5]),
  .egress5_valid(egress_valid[5]),
  .egress6_data(egress_data[6]),
  .egress6_valid(egress_valid[6]),
  .egress7_data(egress_data[7]),
  .egress7_valid(egress_valid[7]),
  .egress0_credit(egress_credit[0]),
  .egress1_credit(egress_credit[1]),
  .egress2_credit(egress_credit[2]),
  .egress3_credit(egress_credit[3]),
  .egress4_credit(egress_credit[4]),
  .egress5_credit(egress_credit[5]),
  .egress6_credit(egress_credit[6]),
  .egress7_credit(egress_credit[7]),
  .apb_paddr,
  .apb_psel,
  .apb_penable,
  .apb_pwrite,
  .apb_pwdata,
  .apb_pstrb,
  .apb_pprot,
  .apb_prdata,
  .apb_pready,
  .apb_pslverr
);
