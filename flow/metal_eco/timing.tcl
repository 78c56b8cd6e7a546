# Timing of the metal-only layout at one corner on its extraction: the
# patch's paths, slew and capacitance. A report for the run record; the
# sign-off judges the layout.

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
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

puts "metal ECO timing $corner: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
report_checks -path_delay max -through [get_nets metal_eco*] -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_nets metal_eco*] -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
