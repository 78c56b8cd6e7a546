set side $::env(ARC_SIDE)
set ports $::env(ARC_PORTS)

# The corner's cell and SRAM libraries, taking the sign-off's edited copy of
# a library where it holds one, as the flat timing must equal the sign-off's.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(ARC_CORNER)
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $found] == 0} {
      error "view_arcs: no $group $vt library at $corner in $kit"
    }
    set library [lindex $found 0]
    set copy $::env(ARC_LIB_COPIES)[regsub {\.gz$} $library {}]
    if {[file exists $copy]} {
      set library $copy
    }
    lappend libraries $library
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $kit/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# the flat layout, or the Liberty view as one cell in a wrapper of its ports
if {$side eq "flat"} {
  read_db $::env(ARC_DB)
  read_spef $::env(ARC_SPEF)
} else {
  read_liberty $::env(ARC_VIEW)
  set netlist [open $::env(ARC_VIEW_NETLIST)]
  set declarations {}
  set names {}
  foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $netlist
  set wrapper [file join [file dirname $::env(ARC_OUT)] wrapper.v]
  set channel [open $wrapper w]
  puts $channel "module wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  leduc_ulu u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design wrapper
}

set ::clock_tree_built 1
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]
# The view's delay arcs carry no derate, so the model side keeps the SDC's,
# as a top that times the block with the same on-chip variation will.
if {$side eq "flat"} {
  read_spef $::env(ARC_SPEF)
  report_worst_slack -max
  report_worst_slack -min
}

# Each listed port gets a zero delay on its own clock and no uncertainty is
# left, so that a slack reads as the arc itself: setup is the period less the
# slack, hold the negated slack, and an output's late and early
# clock-to-output follow the same way.
set_clock_uncertainty 0 [all_clocks]

# A search frees the path ends of the one before, so each is read at once.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} {
    error "view_arcs: no constrained path $args"
  }
  tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

set channel [open $::env(ARC_OUT) w]
foreach {port clock} $ports {
  set pin [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  if {[get_property $pin direction] eq "input"} {
    set_input_delay 0 -clock $clock $pin
    set arcs [list setup [expr {$period - [worst_slack -from $pin -path_delay max]}] \
      hold [expr {-[worst_slack -from $pin -path_delay min]}]]
  } else {
    set_output_delay 0 -clock $clock $pin
    set arcs [list clock_to_output_late [expr {$period - [worst_slack -to $pin -path_delay max]}] \
      clock_to_output_early [worst_slack -to $pin -path_delay min]]
  }
  foreach {arc value} $arcs {
    puts $channel [format "%s\t%s\t%.2f" $port $arc $value]
  }
}
close $channel
puts "view_arcs: $side arcs of [expr {[llength $ports] / 2}] ports in $::env(ARC_OUT)"
