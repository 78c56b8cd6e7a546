# The layout that is handed off: the routed block after the flow's last
# closure stage, the timing ECO (make eco).
include = ["signoff/leduc_ulu.limits.toml", "signoff/leduc_ulu.common.toml"]
design = "design.json"

[files]
synth = "build/synth/leduc_ulu.v"
def = "build/flow/eco/leduc_ulu.def"
gds = "build/flow/eco/leduc_ulu.gds"
