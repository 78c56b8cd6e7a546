set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(DB_FILE)

# The SPEF is read ahead of the SDC so that the port budgets count from the
# routed clock tree's mean arrival, and again after it, as the sign-off does.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name leduc_ulu_$corner $view_dir/leduc_ulu_$corner.lib
