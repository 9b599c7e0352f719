include = ["signoff/sheki_se.limits.toml", "signoff/sheki_se.common.toml"]
design = "build/eco1/design.json"

# release 1.2: the patched RTL of release 1.1 through the whole flow again, with
# the port clock gates beside their registers
[files]
synth = "build/r12/synth/sheki_se.v"
def = "build/r12/final/sheki_se.def"
gds = "build/r12/final/sheki_se.gds"

# the chip's abstract of the block stays that of release 1.1
[frozen]
start = "build/eco1/final/sheki_se.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 places and routes the block again inside the outline and pins of release 1.1, so that the chip's abstract does not change"

# power in the sign-off workload, each at least 1.0 mW below release 1.1's
# sign-off figures (power_mw 101.07 in runs/signoff.csv, clock_power_mw 6.98 in
# the report of the release run of 1.1),
# that is two thirds of the 1.5 mW that the attempt runs of the port clock
# gates saved in the clock tree at the same activity
[[goal]]
figure = "clock_power_mw"
max = 5.97

[[goal]]
figure = "power_mw"
max = 100.07
