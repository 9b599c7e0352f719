# tables that every layout is judged by: the configurations of each release
# (sheki_se.toml for 1.0, sheki_se_r13.toml for 1.3) include this file beside
# the limits

[[mode]]
name = "full"
sdc = ["constraints/sheki_se.sdc"]
vars = { SE_MODE = "full" }

[[mode]]
name = "reduced"
sdc = ["constraints/sheki_se.sdc"]
vars = { SE_MODE = "reduced" }

[[mode]]
name = "shift"
sdc = ["constraints/sheki_se.sdc"]
vars = { SE_MODE = "shift" }

# the chip joins each of the block's M9 supply pins along its whole length, so
# every pin is fed at points 5.4 um apart from end to end; the integration
# notes ask for that
[power]
sources.VDD = [
  ["M9", 13.76, 4.32], ["M9", 13.76, 9.72], ["M9", 13.76, 15.12], ["M9", 13.76, 20.52], ["M9", 13.76, 25.92], ["M9", 13.76, 31.32], ["M9", 13.76, 36.72], ["M9", 13.76, 42.12], ["M9", 13.76, 47.52], ["M9", 13.76, 52.92], ["M9", 13.76, 58.32], ["M9", 13.76, 63.72], ["M9", 13.76, 69.12], ["M9", 13.76, 74.52], ["M9", 13.76, 79.92], ["M9", 13.76, 85.32], ["M9", 13.76, 90.72], ["M9", 13.76, 96.12], ["M9", 13.76, 101.52], ["M9", 13.76, 106.92], ["M9", 13.76, 112.32], ["M9", 13.76, 117.72], ["M9", 13.76, 123.12], ["M9", 13.76, 128.52], ["M9", 13.76, 133.92],
  ["M9", 35.36, 4.32], ["M9", 35.36, 9.72], ["M9", 35.36, 15.12], ["M9", 35.36, 20.52], ["M9", 35.36, 25.92], ["M9", 35.36, 31.32], ["M9", 35.36, 36.72], ["M9", 35.36, 42.12], ["M9", 35.36, 47.52], ["M9", 35.36, 52.92], ["M9", 35.36, 58.32], ["M9", 35.36, 63.72], ["M9", 35.36, 69.12], ["M9", 35.36, 74.52], ["M9", 35.36, 79.92], ["M9", 35.36, 85.32], ["M9", 35.36, 90.72], ["M9", 35.36, 96.12], ["M9", 35.36, 101.52], ["M9", 35.36, 106.92], ["M9", 35.36, 112.32], ["M9", 35.36, 117.72], ["M9", 35.36, 123.12], ["M9", 35.36, 128.52], ["M9", 35.36, 133.92],
  ["M9", 56.96, 4.32], ["M9", 56.96, 9.72], ["M9", 56.96, 15.12], ["M9", 56.96, 20.52], ["M9", 56.96, 25.92], ["M9", 56.96, 31.32], ["M9", 56.96, 36.72], ["M9", 56.96, 42.12], ["M9", 56.96, 47.52], ["M9", 56.96, 52.92], ["M9", 56.96, 58.32], ["M9", 56.96, 63.72], ["M9", 56.96, 69.12], ["M9", 56.96, 74.52], ["M9", 56.96, 79.92], ["M9", 56.96, 85.32], ["M9", 56.96, 90.72], ["M9", 56.96, 96.12], ["M9", 56.96, 101.52], ["M9", 56.96, 106.92], ["M9", 56.96, 112.32], ["M9", 56.96, 117.72], ["M9", 56.96, 123.12], ["M9", 56.96, 128.52], ["M9", 56.96, 133.92],
  ["M9", 78.56, 4.32], ["M9", 78.56, 9.72], ["M9", 78.56, 15.12], ["M9", 78.56, 20.52], ["M9", 78.56, 25.92], ["M9", 78.56, 31.32], ["M9", 78.56, 36.72], ["M9", 78.56, 42.12], ["M9", 78.56, 47.52], ["M9", 78.56, 52.92], ["M9", 78.56, 58.32], ["M9", 78.56, 63.72], ["M9", 78.56, 69.12], ["M9", 78.56, 74.52], ["M9", 78.56, 79.92], ["M9", 78.56, 85.32], ["M9", 78.56, 90.72], ["M9", 78.56, 96.12], ["M9", 78.56, 101.52], ["M9", 78.56, 106.92], ["M9", 78.56, 112.32], ["M9", 78.56, 117.72], ["M9", 78.56, 123.12], ["M9", 78.56, 128.52], ["M9", 78.56, 133.92],
  ["M9", 100.16, 4.32], ["M9", 100.16, 9.72], ["M9", 100.16, 15.12], ["M9", 100.16, 20.52], ["M9", 100.16, 25.92], ["M9", 100.16, 31.32], ["M9", 100.16, 36.72], ["M9", 100.16, 42.12], ["M9", 100.16, 47.52], ["M9", 100.16, 52.92], ["M9", 100.16, 58.32], ["M9", 100.16, 63.72], ["M9", 100.16, 69.12], ["M9", 100.16, 74.52], ["M9", 100.16, 79.92], ["M9", 100.16, 85.32], ["M9", 100.16, 90.72], ["M9", 100.16, 96.12], ["M9", 100.16, 101.52], ["M9", 100.16, 106.92], ["M9", 100.16, 112.32], ["M9", 100.16, 117.72], ["M9", 100.16, 123.12], ["M9", 100.16, 128.52], ["M9", 100.16, 133.92],
  ["M9", 121.76, 4.32], ["M9", 121.76, 9.72], ["M9", 121.76, 15.12], ["M9", 121.76, 20.52], ["M9", 121.76, 25.92], ["M9", 121.76, 31.32], ["M9", 121.76, 36.72], ["M9", 121.76, 42.12], ["M9", 121.76, 47.52], ["M9", 121.76, 52.92], ["M9", 121.76, 58.32], ["M9", 121.76, 63.72], ["M9", 121.76, 69.12], ["M9", 121.76, 74.52], ["M9", 121.76, 79.92], ["M9", 121.76, 85.32], ["M9", 121.76, 90.72], ["M9", 121.76, 96.12], ["M9", 121.76, 101.52], ["M9", 121.76, 106.92], ["M9", 121.76, 112.32], ["M9", 121.76, 117.72], ["M9", 121.76, 123.12], ["M9", 121.76, 128.52], ["M9", 121.76, 133.92],
  ["M9", 143.36, 4.32], ["M9", 143.36, 9.72], ["M9", 143.36, 15.12], ["M9", 143.36, 20.52], ["M9", 143.36, 25.92], ["M9", 143.36, 31.32], ["M9", 143.36, 36.72], ["M9", 143.36, 42.12], ["M9", 143.36, 47.52], ["M9", 143.36, 52.92], ["M9", 143.36, 58.32], ["M9", 143.36, 63.72], ["M9", 143.36, 69.12], ["M9", 143.36, 74.52], ["M9", 143.36, 79.92], ["M9", 143.36, 85.32], ["M9", 143.36, 90.72], ["M9", 143.36, 96.12], ["M9", 143.36, 101.52], ["M9", 143.36, 106.92], ["M9", 143.36, 112.32], ["M9", 143.36, 117.72], ["M9", 143.36, 123.12], ["M9", 143.36, 128.52], ["M9", 143.36, 133.92],
  ["M9", 164.96, 4.32], ["M9", 164.96, 9.72], ["M9", 164.96, 15.12], ["M9", 164.96, 20.52], ["M9", 164.96, 25.92], ["M9", 164.96, 31.32], ["M9", 164.96, 36.72], ["M9", 164.96, 42.12], ["M9", 164.96, 47.52], ["M9", 164.96, 52.92], ["M9", 164.96, 58.32], ["M9", 164.96, 63.72], ["M9", 164.96, 69.12], ["M9", 164.96, 74.52], ["M9", 164.96, 79.92], ["M9", 164.96, 85.32], ["M9", 164.96, 90.72], ["M9", 164.96, 96.12], ["M9", 164.96, 101.52], ["M9", 164.96, 106.92], ["M9", 164.96, 112.32], ["M9", 164.96, 117.72], ["M9", 164.96, 123.12], ["M9", 164.96, 128.52], ["M9", 164.96, 133.92],
]
sources.VSS = [
  ["M9", 8.16, 4.32], ["M9", 8.16, 9.72], ["M9", 8.16, 15.12], ["M9", 8.16, 20.52], ["M9", 8.16, 25.92], ["M9", 8.16, 31.32], ["M9", 8.16, 36.72], ["M9", 8.16, 42.12], ["M9", 8.16, 47.52], ["M9", 8.16, 52.92], ["M9", 8.16, 58.32], ["M9", 8.16, 63.72], ["M9", 8.16, 69.12], ["M9", 8.16, 74.52], ["M9", 8.16, 79.92], ["M9", 8.16, 85.32], ["M9", 8.16, 90.72], ["M9", 8.16, 96.12], ["M9", 8.16, 101.52], ["M9", 8.16, 106.92], ["M9", 8.16, 112.32], ["M9", 8.16, 117.72], ["M9", 8.16, 123.12], ["M9", 8.16, 128.52], ["M9", 8.16, 133.92],
  ["M9", 29.76, 4.32], ["M9", 29.76, 9.72], ["M9", 29.76, 15.12], ["M9", 29.76, 20.52], ["M9", 29.76, 25.92], ["M9", 29.76, 31.32], ["M9", 29.76, 36.72], ["M9", 29.76, 42.12], ["M9", 29.76, 47.52], ["M9", 29.76, 52.92], ["M9", 29.76, 58.32], ["M9", 29.76, 63.72], ["M9", 29.76, 69.12], ["M9", 29.76, 74.52], ["M9", 29.76, 79.92], ["M9", 29.76, 85.32], ["M9", 29.76, 90.72], ["M9", 29.76, 96.12], ["M9", 29.76, 101.52], ["M9", 29.76, 106.92], ["M9", 29.76, 112.32], ["M9", 29.76, 117.72], ["M9", 29.76, 123.12], ["M9", 29.76, 128.52], ["M9", 29.76, 133.92],
  ["M9", 51.36, 4.32], ["M9", 51.36, 9.72], ["M9", 51.36, 15.12], ["M9", 51.36, 20.52], ["M9", 51.36, 25.92], ["M9", 51.36, 31.32], ["M9", 51.36, 36.72], ["M9", 51.36, 42.12], ["M9", 51.36, 47.52], ["M9", 51.36, 52.92], ["M9", 51.36, 58.32], ["M9", 51.36, 63.72], ["M9", 51.36, 69.12], ["M9", 51.36, 74.52], ["M9", 51.36, 79.92], ["M9", 51.36, 85.32], ["M9", 51.36, 90.72], ["M9", 51.36, 96.12], ["M9", 51.36, 101.52], ["M9", 51.36, 106.92], ["M9", 51.36, 112.32], ["M9", 51.36, 117.72], ["M9", 51.36, 123.12], ["M9", 51.36, 128.52], ["M9", 51.36, 133.92],
  ["M9", 72.96, 4.32], ["M9", 72.96, 9.72], ["M9", 72.96, 15.12], ["M9", 72.96, 20.52], ["M9", 72.96, 25.92], ["M9", 72.96, 31.32], ["M9", 72.96, 36.72], ["M9", 72.96, 42.12], ["M9", 72.96, 47.52], ["M9", 72.96, 52.92], ["M9", 72.96, 58.32], ["M9", 72.96, 63.72], ["M9", 72.96, 69.12], ["M9", 72.96, 74.52], ["M9", 72.96, 79.92], ["M9", 72.96, 85.32], ["M9", 72.96, 90.72], ["M9", 72.96, 96.12], ["M9", 72.96, 101.52], ["M9", 72.96, 106.92], ["M9", 72.96, 112.32], ["M9", 72.96, 117.72], ["M9", 72.96, 123.12], ["M9", 72.96, 128.52], ["M9", 72.96, 133.92],
  ["M9", 94.56, 4.32], ["M9", 94.56, 9.72], ["M9", 94.56, 15.12], ["M9", 94.56, 20.52], ["M9", 94.56, 25.92], ["M9", 94.56, 31.32], ["M9", 94.56, 36.72], ["M9", 94.56, 42.12], ["M9", 94.56, 47.52], ["M9", 94.56, 52.92], ["M9", 94.56, 58.32], ["M9", 94.56, 63.72], ["M9", 94.56, 69.12], ["M9", 94.56, 74.52], ["M9", 94.56, 79.92], ["M9", 94.56, 85.32], ["M9", 94.56, 90.72], ["M9", 94.56, 96.12], ["M9", 94.56, 101.52], ["M9", 94.56, 106.92], ["M9", 94.56, 112.32], ["M9", 94.56, 117.72], ["M9", 94.56, 123.12], ["M9", 94.56, 128.52], ["M9", 94.56, 133.92],
  ["M9", 116.16, 4.32], ["M9", 116.16, 9.72], ["M9", 116.16, 15.12], ["M9", 116.16, 20.52], ["M9", 116.16, 25.92], ["M9", 116.16, 31.32], ["M9", 116.16, 36.72], ["M9", 116.16, 42.12], ["M9", 116.16, 47.52], ["M9", 116.16, 52.92], ["M9", 116.16, 58.32], ["M9", 116.16, 63.72], ["M9", 116.16, 69.12], ["M9", 116.16, 74.52], ["M9", 116.16, 79.92], ["M9", 116.16, 85.32], ["M9", 116.16, 90.72], ["M9", 116.16, 96.12], ["M9", 116.16, 101.52], ["M9", 116.16, 106.92], ["M9", 116.16, 112.32], ["M9", 116.16, 117.72], ["M9", 116.16, 123.12], ["M9", 116.16, 128.52], ["M9", 116.16, 133.92],
  ["M9", 137.76, 4.32], ["M9", 137.76, 9.72], ["M9", 137.76, 15.12], ["M9", 137.76, 20.52], ["M9", 137.76, 25.92], ["M9", 137.76, 31.32], ["M9", 137.76, 36.72], ["M9", 137.76, 42.12], ["M9", 137.76, 47.52], ["M9", 137.76, 52.92], ["M9", 137.76, 58.32], ["M9", 137.76, 63.72], ["M9", 137.76, 69.12], ["M9", 137.76, 74.52], ["M9", 137.76, 79.92], ["M9", 137.76, 85.32], ["M9", 137.76, 90.72], ["M9", 137.76, 96.12], ["M9", 137.76, 101.52], ["M9", 137.76, 106.92], ["M9", 137.76, 112.32], ["M9", 137.76, 117.72], ["M9", 137.76, 123.12], ["M9", 137.76, 128.52], ["M9", 137.76, 133.92],
  ["M9", 159.36, 4.32], ["M9", 159.36, 9.72], ["M9", 159.36, 15.12], ["M9", 159.36, 20.52], ["M9", 159.36, 25.92], ["M9", 159.36, 31.32], ["M9", 159.36, 36.72], ["M9", 159.36, 42.12], ["M9", 159.36, 47.52], ["M9", 159.36, 52.92], ["M9", 159.36, 58.32], ["M9", 159.36, 63.72], ["M9", 159.36, 69.12], ["M9", 159.36, 74.52], ["M9", 159.36, 79.92], ["M9", 159.36, 85.32], ["M9", 159.36, 90.72], ["M9", 159.36, 96.12], ["M9", 159.36, 101.52], ["M9", 159.36, 106.92], ["M9", 159.36, 112.32], ["M9", 159.36, 117.72], ["M9", 159.36, 123.12], ["M9", 159.36, 128.52], ["M9", 159.36, 133.92],
]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
# the kit's typical view, and at ss and ff that view scaled by the kit's own corner ratios (make views)
lib = { slow = "build/views/fakeregfile_128x64_ss.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64_ff.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.rate_select", "u_clock_mux.u_fast_sync.second_stage", "u_clock_mux.u_slow_sync.second_stage"]
to = ["u_clock_mux.u_fast_sync.first_stage", "u_clock_mux.u_slow_sync.first_stage", "u_clock_mux.u_rate_sync.first_stage"]
gated_by = ["u_clock_mux.rate_select"]
reason = "rate select and source enables pass between clk_core, clk_fast and clk_slow only through the mux's two-flop synchronizers"

# apb bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge levels between apb_clk and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.request_address", "u_registers.request_write", "u_registers.request_data", "u_registers.request_strobe_full"]
to = ["u_registers.access_address", "u_registers.access_write", "u_registers.access_data", "u_registers.access_strobe_full"]
reason = "request fields held in apb_clk while the request is high, loaded in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
to = ["u_registers.apb_prdata", "u_registers.apb_pslverr"]
reason = "response held in clk_core while the acknowledge is high, loaded in apb_clk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
reason = "the synchronized core reset clears the apb_clk reset synchronizer that tells the slave the core is in reset"

# resets
[[crossing]]
scheme = "reset"
from = ["core_reset_n", "apb_reset_n"]
reason = "asynchronous reset pins, asserted at once and released through a reset synchronizer in each clock"

# static inputs
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_enable"]
reason = "held for the whole of each mode by the chip's test controller"

# scan chains are stitched in layout
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the scan ports stand in the RTL with the outputs tied low"

# functional ports in scan shift, at the same shares of the 10 ns clk_core and of apb_clk
[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan data in the rate modes, at the shift budget's share of clk_core (chains 0 to 14) and of apb_clk (chain 15)
[[timing.port]]
name = "scan_in*"
modes = ["full", "reduced"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["full", "reduced"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# asynchronous reset pins, bounded by set_max_delay alone
[[timing.port]]
name = "*_reset_n"
driver = "BUFx4_ASAP7_75t_L"

# static test controls, held by case analysis in each mode
[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"
optional = true

[[timing.port]]
name = "scan_enable"
driver = "BUFx4_ASAP7_75t_L"
optional = true

# reserved write bits and the protection type are ignored by the register map
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map ignores apb_pprot and has no field above bit 8 of a write"

# the slave registers each access when apb_psel is first seen
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave registers each access when apb_psel is first seen, so the access-phase marker apb_penable is not needed"
