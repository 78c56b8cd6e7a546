# Placement estimate of the patch's timing at one corner, before its nets
# are routed: every net's parasitics come from its pins' places. The stage
# prints it so that a spare assignment is judged before the router runs;
# the routed layout's extraction (timing.tcl) and the sign-off judge it.

set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(LEDUC_SDC)
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set patch_nets [get_nets metal_eco*]
if {[llength $patch_nets] == 0} {
  utl::error FLW 921 "metal ECO estimate: no patch nets in $::env(DEF_FILE)"
}
set paths [find_timing_paths -path_delay max -through $patch_nets -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  utl::error FLW 922 "metal ECO estimate: no timed path through the patch"
}
set worst inf
foreach path $paths {
  set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
}
puts "metal ECO estimate $corner: worst setup through the patch [format %.1f $worst] ps on [llength $paths] endpoints"
report_checks -path_delay max -through $patch_nets -group_path_count 3 -fields {slew cap fanout} -digits 1
