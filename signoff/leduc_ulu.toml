# Release 1.2, the layout that is handed off: the signed-off base layout
# (signoff/leduc_ulu_base.toml) with ENTRIES_PEAK added on its spare cells in
# metal alone (make metal-eco), judged against the new RTL and its synthesis.
include = ["signoff/leduc_ulu.limits.toml", "signoff/leduc_ulu.common.toml"]
design = "design.json"

[files]
synth = "build/resynth/leduc_ulu.v"
def = "build/flow/metal_eco/leduc_ulu.def"
gds = "build/flow/metal_eco/leduc_ulu.gds"

[frozen]
start = "build/flow/eco/leduc_ulu.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a change in metal alone on the base layers: the changed nets, and the few held nets that a routing pass's violations free, are routed on M1 to M7 and V1 to V6, a held net's line end may be lengthened there to clear a corner, and the supply grid on M8 and M9 with its vias stays"

# release 1.1's goals, which release 1.2 keeps
[[goal]]
figure = "power_mw"
max = 140

[[goal]]
figure = "placed_cells"
max = 88000

[[goal]]
figure = "cell_area_um2"
max = 13100
