# Clock arrival at SS of every spare flop of the routed base layout, on its
# extraction, for the spare assignment (apply.tcl): the tree clocks the
# islands' flops up to about 110 ps apart, and a patch path from a late
# island into an early one loses that from its cycle.

set kit $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(LEDUC_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set channel [open $::env(LATENCY_OUT) w]
set count 0
foreach pin [get_pins spare_*_flop_*/CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 927 "metal ECO latency: no clock arrival at [get_full_name $pin]"
  }
  puts $channel "[get_full_name [get_cells -of_objects $pin]] [format %.1f $arrival]"
  incr count
}
close $channel
if {$count == 0} {
  utl::error FLW 928 "metal ECO latency: no spare flops in $::env(DEF_FILE)"
}
puts "metal ECO latency: clock arrival of $count spare flops"
