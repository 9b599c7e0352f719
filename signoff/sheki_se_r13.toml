include = ["signoff/sheki_se.limits.toml", "signoff/sheki_se.common.toml"]
design = "build/patched/design.json"

# release 1.3: the patched RTL through the flow of release 1.2, with the port
# clock gates beside their registers
[files]
synth = "build/r13/synth/sheki_se.v"
def = "build/r13/final/sheki_se.def"
gds = "build/r13/final/sheki_se.gds"

# the chip's abstract of the block stays that of release 1.2
[frozen]
start = "build/r12/final/sheki_se.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 places and routes the block again inside the outline and pins of release 1.2, so that the chip's abstract does not change"

# power in the sign-off workload, each at least 1.0 mW below release 1.1's
# sign-off figures (power_mw 101.07, clock_power_mw 6.98), as for release 1.2
[[goal]]
figure = "clock_power_mw"
max = 5.97

[[goal]]
figure = "power_mw"
max = 100.07
