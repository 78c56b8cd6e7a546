# Timing ECO on the filled, routed database: threshold-voltage swaps only.
#
# A swap keeps the cell's footprint and its pins, so the routed wires stay as
# they are and only the GDS is written again. The script times the layout at
# the slow, typical and fast corners on the sign-off's extraction. It swaps
# the clock buffers of port registers whose clock is far off the port
# registers' mean, cells on the setup paths under the setup margin to a
# faster threshold and cells on the hold paths under the hold margin to a
# slower one. It stops with an error if any change is more than a swap of
# threshold voltage, or if setup or hold is still under zero.
#
# Environment: FLOW_HOME, DB_IN, DB_OUT, SPEF_FILE, ECO_SDC, DONT_USE,
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_HOLD_SETUP_GUARD, ECO_PORT_SKEW_TARGET
# and ECO_SLEW_TARGET (ps), REPORT_FILE, and NETLIST_OUT for the netlist
# without physical-only cells (optional)
set kit $::env(FLOW_HOME)/platforms/asap7

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}
read_db $::env(DB_IN)

# The parasitics are read before the constraints and again after them, as the
# sign-off reads them. Read only after the constraints, the worst setup at SS
# came out 10 ps kinder than the sign-off's on the same layout, and 2 ps
# kinder when read in this order.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set_dont_use $::env(DONT_USE)

set report [open $::env(REPORT_FILE) w]
proc summary {report stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts $report [format "%-7s setup_wns_ps %.2f setup_tns_ps %.2f hold_wns_ps %.2f" $stage $setup $tns $hold]
  flush $report
  return [list $setup $hold]
}
lassign [summary $report before] setup_before hold_before
puts $report "worst setup paths before:"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "  %.2f %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end endpoint]]]
}

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Port registers whose clock arrives more than the target off the mean of
# all port registers get a faster threshold, or a slower one when early, on
# the clock buffer nearest to them that has one left, one buffer per register
# in each round. The port registers are the clk_core flops fed from a data
# input or feeding a data output, as the port budgets count from their mean
# clock arrival at SS.
proc faster_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> cell]} {
    return ${cell}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> cell]} {
    return ${cell}_ASAP7_75t_SL
  }
  return ""
}
proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> cell]} {
    return ${cell}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> cell]} {
    return ${cell}_ASAP7_75t_R
  }
  return ""
}
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_en|test_mode)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
# the scan chains' ends count too, as the sign-off counts them
set data_outputs [all_outputs]
set port_clock_pins {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  if {[get_full_name [get_property $clock_pin clocks]] eq "clk_core"} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc port_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# the clock buffers from a register's clock pin up to the root, nearest first
proc clock_buffers {pin} {
  set block [ord::get_db_block]
  set buffers {}
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend buffers [$inst getName]
    } elseif {![string match ICG* $master]} {
      break
    }
    set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [$input getNet]
  }
  return $buffers
}
set clock_pins [dict values $port_clock_pins]
set skew_swaps 0
set skew_kept_back 0
set mean [port_mean $clock_pins]
puts $report [format "port registers %d, mean clock arrival %.2f ps" [llength $clock_pins] $mean]
# A swap that takes the worst setup slack under the margin, and below where it
# was, is taken back and its register left as it is: a late port register's
# clock gives its input paths the time they need, and the sign-off's port
# skew limit is wider than the target here.
set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
set kept_back {}
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach pin $clock_pins {
    set offset [expr {[clock_arrival $pin] - $mean}]
    if {abs($offset) <= $::env(ECO_PORT_SKEW_TARGET) || [dict exists $kept_back [get_full_name $pin]]} {
      continue
    }
    foreach name [clock_buffers $pin] {
      set inst [get_cells [list $name]]
      set master [get_property $inst ref_name]
      set other [expr {$offset > 0 ? [faster_master $master] : [slower_master $master]}]
      if {$other ne ""} {
        replace_cell $inst $other
        set setup_swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$setup_swapped < $::env(ECO_SETUP_MARGIN) && $setup_swapped < $setup_now} {
          replace_cell $inst $master
          dict set kept_back [get_full_name $pin] 1
          incr skew_kept_back
          puts $report [format "port skew %s %+.2f ps: clock buffer %s kept as %s, setup would be %.2f ps" [get_full_name $pin] $offset $name $master $setup_swapped]
          break
        }
        set setup_now $setup_swapped
        puts $report [format "port skew %s %+.2f ps: clock buffer %s %s -> %s" [get_full_name $pin] $offset $name $master $other]
        incr skew_swaps
        incr changed
        break
      }
    }
  }
  set mean [port_mean $clock_pins]
  if {!$changed} {
    break
  }
}
set worst_offset 0.0
foreach pin $clock_pins {
  set worst_offset [expr {max($worst_offset, abs([clock_arrival $pin] - $mean))}]
}
puts $report [format "port skew swaps %d, %d kept back for setup, mean %.2f ps, worst offset %.2f ps" $skew_swaps $skew_kept_back $mean $worst_offset]

# The hold buffers share their footprint with the plain buffers, and the
# repair's swap takes a plain buffer as a threshold flavour of a hold buffer,
# which would trade hold delay for speed on a new cell. They keep their cell
# in the repair and get their own threshold swaps in the next step.
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*" *]
if {[llength $hold_buffers] > 0} {
  set_dont_touch $hold_buffers
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down
if {[llength $hold_buffers] > 0} {
  unset_dont_touch $hold_buffers
}

# Setup paths still under the margin get a faster threshold on one cell of
# their data path in each round, hold buffers included: the cell with the
# most hold slack at its output. A swap that takes that slack under the hold
# margin is taken back, and the cell is not tried again.
set setup_swaps 0
set tried {}
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set best ""
    set best_slack $::env(ECO_HOLD_MARGIN)
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[regexp {^(DHL|DLL|ICG|fake)} $master]} {
        break
      }
      set name [get_full_name $inst]
      set faster [faster_master $master]
      if {$faster ne "" && ![string match clkbuf* $name] && ![dict exists $tried $name]
          && ![[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        set hold_slack [get_property $pin slack_min]
        if {$hold_slack > $best_slack} {
          set best $inst
          set best_pin $pin
          set best_slack $hold_slack
          set best_master $faster
        }
      }
    }
    if {$best ne "" && [get_property $best ref_name] ne $best_master} {
      set before_master [get_property $best ref_name]
      dict set tried [get_full_name $best] 1
      replace_cell $best $best_master
      if {[get_property $best_pin slack_min] < $::env(ECO_HOLD_MARGIN)} {
        replace_cell $best $before_master
      } else {
        incr setup_swaps
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts $report "setup swaps $setup_swaps in $round rounds"

# A register still under the setup margin whose data path has no faster cell
# left gets a later clock, a slower threshold on the nearest clock buffer
# above it that has one, or else its path's launching register or macro an
# earlier one. A clock gate whose enable misses gets a faster threshold on
# the gate itself first, whose enable setup time is about 7 ps shorter at SS
# in SLVT than in LVT. A buffer or gate clocks its neighbours too, so the swap
# is taken back unless the worst setup slack rises, if it takes the worst hold
# slack down under the hold margin, and if it widens the port registers'
# spread. Port registers are left to the port-skew step.
proc port_spread {pins} {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
set skew_setup_swaps 0
set clock_tried {}
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_worst >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                      -slack_max 0] {
    set end_inst [[$path_end pin] instance]
    if {$end_inst eq "NULL" || ![regexp {^(SDF|DFF|ICG)} [get_property $end_inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $end_inst -filter "lib_pin_name == CLK"]
    # the capture clock later, or else the launch clock earlier
    set candidates {}
    if {[string match ICG* [get_property $end_inst ref_name]]} {
      lappend candidates [get_full_name $end_inst] faster
    }
    if {![dict exists $port_clock_pins [get_full_name $clock_pin]]} {
      foreach name [clock_buffers $clock_pin] {
        lappend candidates $name slower
      }
    }
    set start_inst [[lindex [[$path_end path] pins] 0] instance]
    if {$start_inst ne "NULL"} {
      set start_clock [get_pins -quiet -of_objects $start_inst -filter "lib_pin_name == CLK || lib_pin_name == clk"]
      if {[llength $start_clock] == 1 && ![dict exists $port_clock_pins [get_full_name $start_clock]]} {
        foreach name [clock_buffers $start_clock] {
          lappend candidates $name faster
        }
      }
    }
    foreach {name way} $candidates {
      set inst [get_cells [list $name]]
      set master [get_property $inst ref_name]
      set slower [expr {$way eq "slower" ? [slower_master $master] : [faster_master $master]}]
      if {$slower eq "" || [dict exists $clock_tried $name]} {
        continue
      }
      dict set clock_tried $name 1
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set spread_before [port_spread $clock_pins]
      replace_cell $inst $slower
      set setup_swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_swapped [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set spread_swapped [port_spread $clock_pins]
      if {$setup_swapped <= $setup_before || ($hold_swapped < $hold_before && $hold_swapped < $::env(ECO_HOLD_MARGIN))
          || $spread_swapped > $spread_before + 0.05} {
        replace_cell $inst $master
      } else {
        puts $report [format "setup by clock %s: %s %s -> %s, worst setup %.2f -> %.2f ps" \
          [get_full_name $clock_pin] $name $master $slower $setup_before $setup_swapped]
        incr skew_setup_swaps
        incr changed
      }
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts $report "setup swaps on clock buffers $skew_setup_swaps"

# The scan enable tree is held constant in both modes, so the flow's repair
# does not see its slews, while the sign-off checks them. With the case
# analysis on scan_en lifted for the check, a tree net whose loads see more
# than the target gets a faster threshold on its driver, round by round.
proc tree_nets {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set result {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $result
}
unset_case_analysis [get_ports scan_en]
set slew_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  foreach net [tree_nets scan_en] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $::env(ECO_SLEW_TARGET)} {
      continue
    }
    set inst [get_cells [list [[$driver getInst] getName]]]
    set master [get_property $inst ref_name]
    set faster [faster_master $master]
    if {$faster ne ""} {
      replace_cell $inst $faster
      puts $report [format "slew %s %.1f ps: driver %s %s -> %s" [$net getName] $worst [get_full_name $inst] $master $faster]
      incr slew_swaps
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
set worst_tree_slew 0.0
foreach net [tree_nets scan_en] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set worst_tree_slew [expr {max($worst_tree_slew, [get_property $pin slew_max])}]
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts $report [format "scan enable tree: slew swaps %d, worst slew %.1f ps" $slew_swaps $worst_tree_slew]

# Hold paths under the margin get a slower threshold on one cell of their data
# path in each round, the launching flop included: the cell with the most
# setup slack at its output, if that slack is above the guard, so that setup
# keeps its margin. Hold repair by buffers would need new wires, which this
# stage does not make.
set hold_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_HOLD_MARGIN)] {
    set best ""
    set best_slack $::env(ECO_HOLD_SETUP_GUARD)
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[regexp {^(DHL|DLL|ICG|fake)} $master]} {
        break
      }
      set slower [slower_master $master]
      if {$slower ne "" && ![string match clkbuf* [get_full_name $inst]]} {
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack > $best_slack} {
          set best $inst
          set best_slack $setup_slack
          set best_master $slower
        }
      }
      # the launching flop is the last cell of the data path
      if {[regexp {^(SDF|DFF)} $master]} {
        break
      }
    }
    if {$best ne "" && [get_property $best ref_name] ne $best_master} {
      replace_cell $best $best_master
      incr hold_swaps
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
puts $report "hold swaps $hold_swaps in $round rounds"

# A register still under the hold margin whose data path has no slower cell
# left gets an earlier clock, a faster threshold on the nearest clock buffer
# above it that has one, or else its path's launching register a later one.
# The swap is taken back unless the worst hold slack rises, if it takes the
# worst setup slack down under the setup margin, and if it widens the port
# registers' spread. Port registers are left to the port-skew step.
set skew_hold_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(ECO_HOLD_MARGIN)} {
    break
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
                      -slack_max 0] {
    set end_inst [[$path_end pin] instance]
    if {$end_inst eq "NULL" || ![regexp {^(SDF|DFF)} [get_property $end_inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $end_inst -filter "lib_pin_name == CLK"]
    set candidates {}
    if {![dict exists $port_clock_pins [get_full_name $clock_pin]]} {
      foreach name [clock_buffers $clock_pin] {
        lappend candidates $name faster
      }
    }
    set start_inst [[lindex [[$path_end path] pins] 0] instance]
    if {$start_inst ne "NULL"} {
      set start_clock [get_pins -quiet -of_objects $start_inst -filter "lib_pin_name == CLK"]
      if {[llength $start_clock] == 1 && ![dict exists $port_clock_pins [get_full_name $start_clock]]} {
        foreach name [clock_buffers $start_clock] {
          lappend candidates $name slower
        }
      }
    }
    foreach {name way} $candidates {
      set inst [get_cells [list $name]]
      set master [get_property $inst ref_name]
      set other [expr {$way eq "faster" ? [faster_master $master] : [slower_master $master]}]
      if {$other eq "" || [dict exists $clock_tried $name]} {
        continue
      }
      dict set clock_tried $name 1
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set spread_before [port_spread $clock_pins]
      replace_cell $inst $other
      set setup_swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_swapped [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set spread_swapped [port_spread $clock_pins]
      if {$hold_swapped <= $hold_before || ($setup_swapped < $setup_before && $setup_swapped < $::env(ECO_SETUP_MARGIN))
          || $spread_swapped > $spread_before + 0.05} {
        replace_cell $inst $master
      } else {
        puts $report [format "hold by clock %s: %s %s -> %s, worst hold %.2f -> %.2f ps" \
          [get_full_name $clock_pin] $name $master $other $hold_before $hold_swapped]
        incr skew_hold_swaps
        incr changed
      }
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts $report "hold swaps on clock buffers $skew_hold_swaps"

# every change must be a swap of threshold voltage on the same cell
set swaps 0
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    puts $report "FAULT new instance $name ($master)"
    incr faults
    continue
  }
  set old [dict get $masters $name]
  dict unset masters $name
  if {$old eq $master} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_cell
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $master]
  if {$old_cell ne $new_cell || [$old_master getWidth] != [$new_master getWidth] \
        || [$old_master getHeight] != [$new_master getHeight]} {
    puts $report "FAULT $name changed from $old to $master, which is not a threshold swap"
    incr faults
    continue
  }
  puts $report "swap $name $old -> $master"
  incr swaps
}
foreach name [dict keys $masters] {
  puts $report "FAULT removed instance $name"
  incr faults
}

lassign [summary $report after] setup_after hold_after
puts $report "worst setup paths after:"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "  %.2f %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end endpoint]]]
}
puts $report "swaps $swaps faults $faults"
close $report

if {$faults > 0} {
  puts "Error: the ECO made $faults changes that are not threshold swaps"
  exit 1
}
if {$setup_after < 0} {
  puts "Error: setup slack is still [format %.2f $setup_after] ps after the ECO"
  exit 1
}
if {$worst_tree_slew > $::env(ECO_SLEW_TARGET)} {
  puts "Error: the scan enable tree still has [format %.1f $worst_tree_slew] ps of slew after the ECO"
  exit 1
}
if {$hold_after < 0} {
  puts "Error: hold slack is [format %.2f $hold_after] ps after the ECO"
  exit 1
}
write_db $::env(DB_OUT)
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
}
puts "eco: $swaps threshold swaps, setup [format %.2f $setup_before] -> [format %.2f $setup_after] ps, hold [format %.2f $hold_before] -> [format %.2f $hold_after] ps"
