include = ["signoff/sheki_se.limits.toml", "signoff/sheki_se.common.toml"]
design = "build/eco1/design.json"

# release 1.1: the patched RTL, synthesized again, in the 1.0 layout by a functional eco
[files]
synth = "build/eco1/synth/sheki_se.v"
def = "build/eco1/final/sheki_se.def"
gds = "build/eco1/final/sheki_se.gds"

# the eco adds its cones and register to the 1.0 final layout and removes the
# 1.0 gates that only the replaced cones used; no other cell moves, and the
# clock tree keeps its cells and places, with the new register as its one new
# sink. The new register comes first below, then the removed gates
[frozen]
start = "build/final/sheki_se.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_scheduler.staging_active$_DFF_P_", "_077767_", "_077769_", "_077771_", "_077773_", "_077774_",
  "_077775_", "_077778_", "_077791_", "_077825_", "_078303_", "_078865_", "_079898_", "_095718_", "_095719_",
  "_095720_", "_095722_", "_095723_", "_095724_", "_095733_", "_095734_", "_095735_", "_095736_", "_095737_",
  "_095738_", "_095739_", "_095740_", "_095741_", "_095742_", "_095743_", "_095744_", "_095745_", "_095746_",
  "_095747_", "_095750_", "_097176_", "_097178_", "_097510_", "_097511_", "_097513_", "_097514_", "_097517_",
  "_097518_", "_097519_", "_107063_", "_107064_", "_107066_", "_107069_", "_107070_", "_107071_", "_107072_",
  "_107073_", "_107074_", "_107104_", "_107105_", "_107106_", "_107107_", "_107108_", "_107109_", "_116210_",
  "_116211_", "_116212_", "_116214_", "_116541_", "_116890_", "_116971_", "_116972_", "_116973_", "_116974_",
  "_121869_", "_126709_", "_126710_", "_126711_", "_126712_", "_126713_", "rebuffer11", "remap8574"
]
reason = "u_scheduler.staging_active is new and joins an existing leaf net of the clk_core tree; the other cells are 1.0 gates that the eco left without loads and removed"

# bounds on the eco, from the patch's synthesized size: the cones of the
# changed points in the patched netlist hold 211 gates that the 1.0 layout
# lacks, and 1 register, 212 cells in all. Timing repair may add at most as
# many again (2 x 212 = 424). The 1.0 gates removed belong to the replaced
# cones, which are no larger than the new ones (211). No held cell moves (0).
# A cone cell brings about three signal nets to route, and the router moves
# about as many neighbours again to make room, so the nets rerouted stay
# under six for each cell added (6 x 424 = 2544)
[[goal]]
figure = "cells_added"
max = 424

[[goal]]
figure = "cells_removed"
max = 211

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2544
