# Clock arrival at SS of every spare flop of the routed base layout, on its
# extraction, for the spare assignment (apply.tcl): the tree clocks the
# islands' flops up to about 110 ps apart, and a patch path from a late
# island into an early one loses that from its cycle. The base timing at the
# patch's points follows.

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

source [file join [file dirname [info script]] nets.tcl]

proc pin_timing {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 929 "metal ECO latency: no pin $name"
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  list $pin $arrival $slew
}

set channel [open $::env(LATENCY_OUT) w]
set count 0
foreach pin [get_pins spare_*_flop_*/CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 927 "metal ECO latency: no clock arrival at [get_full_name $pin]"
  }
  puts $channel [list clock [get_full_name [get_cells -of_objects $pin]] [format %.1f $arrival]]
  incr count
}
if {$count == 0} {
  utl::error FLW 928 "metal ECO latency: no spare flops in $::env(DEF_FILE)"
}

# Base timing where the patch joins: arrival and slew at the driver of each
# net that carries an input's value, and at each data pin that the patch
# reads or drives, with that pin's required time.
set points 0
set points_file [open $::env(POINTS)]
foreach line [split [read $points_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 1] eq "clock"} {
    continue
  }
  set entry [lrange $line 1 end]
  lassign [point_net $entry] net inst
  if {[lindex $entry 0] eq "d"} {
    lassign [pin_timing "[$inst getName]/D"] pin arrival slew
    set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
    set clock [get_property [get_pins -quiet "[$inst getName]/CLK"] arrival_max_rise]
    puts $channel [list pin [$inst getName] [format %.1f $arrival] [format %.1f $slew] [format %.1f [expr {$arrival + $slack}]] [format %.1f $clock]]
  } else {
    foreach copy [same_value_nets $net] {
      set driver ""
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$driver eq ""} {
        utl::error FLW 930 "metal ECO latency: net [$copy getName] has no driver"
      }
      lassign [pin_timing $driver] pin arrival slew
      puts $channel [list net [$copy getName] [format %.1f $arrival] [format %.1f $slew]]
    }
  }
  incr points
}
close $points_file
close $channel
puts "metal ECO latency: clock arrival of $count spare flops, base timing at $points points"
