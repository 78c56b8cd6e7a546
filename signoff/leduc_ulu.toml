# The layout that is handed off: the routed block after the flow's last
# closure stage, the timing ECO (make eco).
include = ["signoff/leduc_ulu.limits.toml", "signoff/leduc_ulu.common.toml"]
design = "design.json"

[files]
synth = "build/synth/leduc_ulu.v"
def = "build/flow/eco/leduc_ulu.def"
gds = "build/flow/eco/leduc_ulu.gds"

# release 1.1: power and area recovered at the same function, timing and outline
[[goal]]
figure = "power_mw"
max = 140

[[goal]]
figure = "placed_cells"
max = 88000

[[goal]]
figure = "cell_area_um2"
max = 13100
