set block [ord::get_db_block]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

source $flow_dir/scan/reorder.tcl

# The leaf nets below a clock net, through the tree builder's buffers only.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    }
  }
  if {![llength $leaves]} {
    lappend leaves $net
  }
  return $leaves
}

# Each macro clock pin joins the leaf of its own clock's tree whose buffer is
# nearest to the pin, so that the macro is clocked like the flops around it.
# It hangs on a buffer of its own beside the pin, fed from the net that feeds
# that leaf, so the macro's clock arrives with the leaf's flops. A macro with
# a clock gate has the gate in front of the buffer, because the gate alone
# drove the pin's 25 fF about 60 ps later than the buffer. A macro clock pin
# added straight to a leaf pushed that leaf's slew past the Liberty limit,
# and a buffer behind the leaf clocked the macro 70 ps late.
set macro_clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set macro_clock_index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set leaves [tree_leaves [$block findNet $net_name]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [lindex $leaves 0]
  set best_distance inf
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $best
  set leaf_driver [$best getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match clkbuf* [[$leaf_driver getInst] getName]]} {
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
  }
  set name macro_clock_buffer_$macro_clock_index
  incr macro_clock_index
  set buffer [odb::dbInst_create $block $macro_clock_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  set buffer_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] - 2000}]
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    set gated [$iterm getNet]
    $iterm disconnect
    [$gate findITerm CLK] connect $feed
    [$buffer findITerm A] connect $gated
    $gate setLocation [expr {[$inst getOrient] eq "MY" ? $buffer_x + 2000 : $buffer_x - 2000}] $y
    $gate setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] connect $feed
  }
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins on the register tree, each through its own buffer"
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# The port budgets follow the tree, so the constraints are read again.
# The placement estimate flatters hold where long wires meet a register: it
# prices the wires into the SRAM inputs and from the input ports at up to
# twice their extracted delay, and puts the clock of the registers at the
# die edge early. Elsewhere it agrees with the extraction within a few ps.
# The allowance is therefore held on the clock pins of the macros and of the
# registers behind the input ports alone, in place of the constraints' own
# hold uncertainty there, so that the margin elsewhere stays small.
proc read_constraints {} {
  read_sdc $::env(LEDUC_SDC)
  estimate_parasitics -placement
  set ::macro_sinks {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin
    lappend ::macro_sinks {*}[get_pins -of_objects [get_cells [list $inst_name]] -filter "lib_pin_name == $pin"]
  }
  # the scan ports feed only the heads of the chains, which the allowance
  # would give hold chains that the shift paths then carry in the functional
  # mode too
  set data_inputs {}
  foreach port [all_inputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set ::port_sinks {}
  foreach end [find_timing_paths -path_delay min -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      lappend ::port_sinks {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    }
  }
  set ::port_sinks [lsort -unique $::port_sinks]
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $::macro_sinks
  set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $::port_sinks
  puts "clock tree: hold uncertainty of $::env(SRAM_HOLD_UNCERTAINTY) ps on [llength $::macro_sinks] macro clock pins and $::env(PORT_HOLD_UNCERTAINTY) ps on [llength $::port_sinks] behind the input ports"
}
set ::clock_tree_built 1
read_constraints

# Hold buffers behind a port buffer let the setup repair remove the port
# buffer itself, which leaves the port on logic. The port buffers are kept.
foreach inst [$block getInsts] {
  if {[regexp {^((input|output)\d+|scan_(in|out)_\d+_buffer|scan_en_buffer)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Each macro clock moves up its tree until its inputs meet hold by the
# repair's margin, as far as their setup keeps the repair's margin, so that
# the skew and not delay chains holds the inputs. The read paths gain what
# the inputs give up, and a macro's gate enable loses it as the inputs do.
proc tap_arrival {net side} {
  get_property [get_pins -of_objects [get_nets [list [$net getName]]] -filter "direction == output"] arrival_${side}_rise
}
set moved 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  set inst [$block findInst $inst_name]
  set buffer [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
  set clock_input A
  if {$gate_name ne ""} {
    set buffer [$block findInst $gate_name]
    set clock_input CLK
  }
  set prefix [expr {$pin eq "clk" ? "" : [string index $pin 0]}]
  set hold inf
  set setup inf
  foreach sta_pin [get_pins -of_objects [get_cells [list $inst_name]] -filter "direction == input"] {
    set name [get_property $sta_pin lib_pin_name]
    if {$name in {clk rclk wclk} || ![string match $prefix* $name]} {
      continue
    }
    set hold [expr {min($hold, [get_property $sta_pin slack_min])}]
    set setup [expr {min($setup, [get_property $sta_pin slack_max])}]
  }
  if {$gate_name ne ""} {
    set setup [expr {min($setup, [get_property [get_pins [list $gate_name/ENA]] slack_max])}]
  }
  set taps [list [[$buffer findITerm $clock_input] getNet]]
  while 1 {
    set driver [[lindex $taps end] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match clkbuf* [[$upper_driver getInst] getName]]} {
      break
    }
    lappend taps $upper
  }
  set early [tap_arrival [lindex $taps 0] min]
  set late [tap_arrival [lindex $taps 0] max]
  set chosen 0
  for {set level 1} {$level < [llength $taps] && $hold < $::env(HOLD_SLACK_MARGIN)} {incr level} {
    set tap [lindex $taps $level]
    if {$setup - ($late - [tap_arrival $tap max]) < $::env(SETUP_SLACK_MARGIN)} {
      break
    }
    set chosen $level
    set gain [expr {$early - [tap_arrival $tap min]}]
    if {$hold + $gain >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
  }
  if {$chosen > 0} {
    set tap [lindex $taps $chosen]
    [$buffer findITerm $clock_input] disconnect
    [$buffer findITerm $clock_input] connect $tap
    incr moved
  }
  puts [format "clock tree: %s/%s hold %.1f setup %.1f ps, tap %d of %d levels up (%s)" \
    $inst_name $pin $hold $setup $chosen [expr {[llength $taps] - 1}] [[lindex $taps $chosen] getName]]
}
puts "clock tree: $moved macro clock pins tapped earlier"

# Port registers clocked far ahead of the others get a buffer of their own
# in front of the clock pin. The scan chains' ends count as port registers
# too, as the sign-off counts them in the functional mode. The port budgets count from the mean arrival of
# the port registers, and their spread is bounded at 5% of the period, while
# the timing ECO can only swap thresholds: an early register behind RVT
# buffers has no slower one left. The buffer is LVT, so that the ECO can
# still move it either way.
set port_data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk_|rst_|scan_en|test_mode)}]
set port_data_outputs [lmap port [all_outputs] { get_full_name $port }]
set port_clock_pins {}
foreach pin [concat [get_fanout -from [get_ports $port_data_inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $port_data_outputs] -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst eq "NULL" || ![string match SDF* [get_property $inst ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  if {[get_full_name [get_property $clock_pin clocks]] eq "clk_core"} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
set arrivals {}
dict for {name pin} $port_clock_pins {
  dict set arrivals $name [get_property $pin arrival_max_rise]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# A clock gate whose enable comes from an input port and misses the repair's
# margin gets a buffer in front of its clock pin, if its port registers have
# room for it below the late limit. The enable's budget counts from the port
# registers' mean, while the gate is clocked early by the depth of its own
# subtree: a write-data gate whose subtree the tree builder made a level
# deeper than the others missed its enable from mc_wr_ready by 18 ps on the
# extraction. The buffer gives the enable its delay, about 20 ps.
set gate_arrivals {}
dict for {name arrival} $arrivals {
  dict set gate_arrivals [string map {\\ {}} $name] $arrival
}
set gates_delayed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set enable [get_pins [list [$gate getName]/ENA]]
  set enable_path [lindex [find_timing_paths -path_delay max -to $enable -group_path_count 1] 0]
  if {$enable_path eq "" || [get_full_name [lindex [[$enable_path path] pins] end]] ni $port_data_inputs
      || [get_property $enable slack_max] >= $::env(SETUP_SLACK_MARGIN)} {
    continue
  }
  set offsets {}
  foreach leaf [tree_leaves [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $gate_arrivals $pin_name]} {
        lappend offsets [expr {[dict get $gate_arrivals $pin_name] - $port_mean}]
      }
    }
  }
  if {[llength $offsets] > 0 && [tcl::mathfunc::max {*}$offsets] + 20 > $::env(PORT_LATE_LIMIT)} {
    puts [format "clock tree: gate %s enable %.1f ps, port registers up to %+.1f ps off the mean, kept" \
      [$gate getName] [get_property $enable slack_max] [tcl::mathfunc::max {*}$offsets]]
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [list [$gate getName]/CLK]] \
    -buffer_name gate_clock_delay_$gates_delayed -net_name gate_clock_delay_$gates_delayed
  puts [format "clock tree: gate %s enable %.1f ps, %d port registers up to %+.1f ps off the mean, delayed" \
    [$gate getName] [get_property $enable slack_max] [llength $offsets] \
    [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0}]]
  incr gates_delayed
}
puts "clock tree: $gates_delayed clock gates delayed for their enables"
if {$gates_delayed > 0} {
  estimate_parasitics -placement
  dict for {name pin} $port_clock_pins {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
}

set delayed 0
dict for {name arrival} $arrivals {
  if {$arrival < $port_mean - $::env(PORT_EARLY_LIMIT)} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [dict get $port_clock_pins $name] \
      -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_$delayed
    puts [format "clock tree: port register clock %s %+.1f ps from the mean, delayed" $name [expr {$arrival - $port_mean}]]
    incr delayed
  }
}
puts [format "clock tree: %d of %d port registers delayed, mean arrival %.1f ps" $delayed [dict size $arrivals] $port_mean]

# Port registers clocked far behind the others have their leaf buffer fed
# from a higher level of its tree, the level at which the leaf's port
# registers come nearest the mean, below any clock gate. Left late, their
# input paths take hold buffers against the early data that the late clock
# admits, and those buffers then cost setup that only the late clock gives
# back, while the spread of the port registers is bounded. The leaf buffer
# keeps its registers, so their clock slew stays as the tree built it.
set late_leaves {}
set plain_arrivals {}
dict for {name arrival} $arrivals {
  dict set plain_arrivals [string map {\\ {}} $name] $arrival
}
dict for {name arrival} $arrivals {
  if {$arrival <= $port_mean + $::env(PORT_LATE_LIMIT)} {
    continue
  }
  set driver [[[$block findITerm $name] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    dict set late_leaves [[$driver getInst] getName] 1
  }
}
set advanced 0
foreach leaf_name [dict keys $late_leaves] {
  set leaf [$block findInst $leaf_name]
  set leaf_input [$leaf findITerm A]
  set port_arrivals {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $plain_arrivals $pin_name]} {
      lappend port_arrivals [dict get $plain_arrivals $pin_name]
    }
  }
  set taps [list [$leaf_input getNet]]
  while 1 {
    set driver [[lindex $taps end] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match clkbuf* [[$upper_driver getInst] getName]]} {
      break
    }
    lappend taps $upper
  }
  set base [tap_arrival [lindex $taps 0] max]
  set chosen 0
  set chosen_cost inf
  for {set level 0} {$level < [llength $taps]} {incr level} {
    set shift [expr {[tap_arrival [lindex $taps $level] max] - $base}]
    set cost 0.0
    foreach arrival $port_arrivals {
      set cost [expr {max($cost, abs($arrival + $shift - $port_mean))}]
    }
    if {$cost < $chosen_cost} {
      set chosen $level
      set chosen_cost $cost
    }
  }
  if {$chosen > 0} {
    $leaf_input disconnect
    $leaf_input connect [lindex $taps $chosen]
    incr advanced
  }
  puts [format "clock tree: leaf %s with %d port registers, tap %d of %d levels up (%s), worst offset %.1f ps" \
    $leaf_name [llength $port_arrivals] $chosen [expr {[llength $taps] - 1}] [[lindex $taps $chosen] getName] $chosen_cost]
}
puts [format "clock tree: %d leaf buffers of late port registers fed from higher up" $advanced]
repair_clock_nets
detailed_placement
read_constraints

# A macro whose read paths still miss once setup is repaired is tapped
# further up its tree, to the level at which its read paths and its inputs
# (the gate enable included) come nearest an equal slack, while the inputs
# keep the repair's margin. The first taps go by the unrepaired inputs, which
# the repair then gains 30 ps or more on, so a macro in a deep branch of the
# tree kept a clock over 100 ps behind the registers that its read data
# reaches, and its inputs took hold buffers against that late clock.
repair_timing_helper -setup
set read_moved 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  set inst [$block findInst $inst_name]
  set buffer [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
  set clock_input A
  if {$gate_name ne ""} {
    set buffer [$block findInst $gate_name]
    set clock_input CLK
  }
  set prefix [expr {$pin eq "clk" ? "" : [string index $pin 0]}]
  set reads [expr {$pin ne "wclk"}]
  set setup inf
  set read inf
  foreach sta_pin [get_pins -of_objects [get_cells [list $inst_name]]] {
    set name [get_property $sta_pin lib_pin_name]
    if {$name in {clk rclk wclk}} {
      continue
    }
    if {[get_property $sta_pin direction] eq "input"} {
      if {[string match $prefix* $name]} {
        set setup [expr {min($setup, [get_property $sta_pin slack_max])}]
      }
    } elseif {$reads} {
      set read [expr {min($read, [get_property $sta_pin slack_max])}]
    }
  }
  if {$gate_name ne ""} {
    set setup [expr {min($setup, [get_property [get_pins [list $gate_name/ENA]] slack_max])}]
  }
  if {$read >= $::env(SETUP_SLACK_MARGIN) || $read >= $setup} {
    continue
  }
  set taps [list [[$buffer findITerm $clock_input] getNet]]
  while 1 {
    set driver [[lindex $taps end] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match clkbuf* [[$upper_driver getInst] getName]]} {
      break
    }
    lappend taps $upper
  }
  set late [tap_arrival [lindex $taps 0] max]
  set chosen 0
  set chosen_worst $read
  for {set level 1} {$level < [llength $taps]} {incr level} {
    set gain [expr {$late - [tap_arrival [lindex $taps $level] max]}]
    if {$setup - $gain < $::env(SETUP_SLACK_MARGIN)} {
      break
    }
    set worst [expr {min($read + $gain, $setup - $gain)}]
    if {$worst <= $chosen_worst} {
      break
    }
    set chosen $level
    set chosen_worst $worst
  }
  if {$chosen > 0} {
    [$buffer findITerm $clock_input] disconnect
    [$buffer findITerm $clock_input] connect [lindex $taps $chosen]
    incr read_moved
  }
  puts [format "clock tree: %s/%s read %.1f inputs %.1f ps after setup repair, tap %d of %d levels up (%s)" \
    $inst_name $pin $read $setup $chosen [expr {[llength $taps] - 1}] [[lindex $taps $chosen] getName]]
}
puts "clock tree: $read_moved macro clock pins tapped earlier for their read paths"
repair_clock_nets
read_constraints

# The kit's hold buffers (HB*xp67) give a hold chain more delay for its area
# than BUFx2, so this repair, which inserts most of the hold buffers, may use
# them. They stay out of every other step with the kit's other cells under
# unit drive.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# After this stage the fabric inputs still lose about 10 ps, and the inputs
# of the four header SRAMs up to 35 ps (FF, write data: +21.2 ps on the
# global route, -13.8 ps extracted), because one register drives each write
# data bit to all four over some 90 um in the north row and the route
# estimate prices those nets long. Without an allowance the repair after
# global routing gave back the tree stage's work there. The later stages get
# the constraints with these allowances alone.
set header_sinks {}
foreach sink $::macro_sinks {
  if {[regexp {hdr|header} [get_full_name [$sink instance]]]} {
    lappend header_sinks $sink
  }
}
# The header SRAMs' address registers stand in the same row, fed from the
# record unit over a similar distance, and the extraction read their hold
# 26 ps and more worse than the flow's last estimate, so they carry the
# allowance too.
foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_buffers.u_sched.hdr_addr*] -filter "lib_pin_name == CLK"] {
  lappend header_sinks $pin
}
unset_clock_uncertainty -hold $::macro_sinks
set_clock_uncertainty -hold $::env(SRAM_ROUTE_HOLD_UNCERTAINTY) $header_sinks
set_clock_uncertainty -hold $::env(PORT_ROUTE_HOLD_UNCERTAINTY) $::port_sinks
