set kit $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(DB_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(LEDUC_SDC)
source [file dirname [file dirname [file normalize [info script]]]]/hooks/parasitics.tcl
estimate_parasitics -placement

report_tns > $report_dir/summary.txt
report_wns >> $report_dir/summary.txt
report_worst_slack -max >> $report_dir/summary.txt
report_worst_slack -min >> $report_dir/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $report_dir/summary.txt
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/hold_ends.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.txt

# one line a path: slack, arrival and levels of logic
set channel [open $report_dir/setup_levels.txt w]
puts $channel "slack_ps arrival_ps levels start end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
    }
  }
  puts $channel [format "%.1f %.1f %d %s %s" [sta::time_sta_ui [$path_end slack]] \
    [sta::time_sta_ui [$path_end data_arrival_time]] [expr {$levels - 1}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $channel
