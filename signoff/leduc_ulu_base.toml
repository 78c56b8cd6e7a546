# The base layout: release 1.1's RTL with spare cells in the base layers,
# after the flow's timing ECO (make eco). Release 1.2 changes it in metal
# alone (signoff/leduc_ulu.toml).
include = ["signoff/leduc_ulu.limits.toml", "signoff/leduc_ulu.common.toml"]
design = "design_base.json"

[files]
synth = "build/synth/leduc_ulu.v"
def = "build/flow/eco/leduc_ulu.def"
gds = "build/flow/eco/leduc_ulu.gds"

# release 1.1: power and area recovered at the same function, timing and
# outline; the spares count in all three
[[goal]]
figure = "power_mw"
max = 140

[[goal]]
figure = "placed_cells"
max = 88000

[[goal]]
figure = "cell_area_um2"
max = 13100
