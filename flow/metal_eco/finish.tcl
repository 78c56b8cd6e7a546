# The routed, patched layout as a database and a netlist for the views and
# the checks.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(DB_OUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
