include = ["signoff/sheki_se.limits.toml", "signoff/sheki_se.common.toml"]
design = "design.json"

# the layout that is judged; -D layout=global_place judges an earlier stage while working
[vars]
layout = "final"

[files]
synth = "build/synth/sheki_se.v"
def = "build/$layout/sheki_se.def"
gds = "build/$layout/sheki_se.gds"
