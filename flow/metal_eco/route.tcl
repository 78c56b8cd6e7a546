# Routes the changed nets of a metal-only change on the held layout of
# flow/metal_eco/hold.tcl, between the layers that the change may use, on
# the guides of the incremental global route of the whole layout. A net that
# a violation leaves is freed for the next pass (flow/metal_eco/free_nets.py).

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set changed {}
set channel [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

read_guides $::env(GUIDES)
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 921 "metal ECO route: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 922 "metal ECO route: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
write_def $::env(DEF_OUT)
