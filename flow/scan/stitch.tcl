# SDFH shifts SI into QN inverted, so the chain file gives the number of
# inversions up to each position.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set ::scan_band [ord::microns_to_dbu 1.08]
set ::scan_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set ::scan_first_stages {*.meta$* *.stage1$*}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

proc clock_port {net} {
  if {[info exists ::scan_clock_port([$net getName])]} {
    return $::scan_clock_port([$net getName])
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set upstream [$inst findITerm $input]
    if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
      set port [clock_port [$upstream getNet]]
    }
  }
  set ::scan_clock_port([$net getName]) $port
  return $port
}

proc add_buffer {name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that carries an input port inside its port buffer; a buffer is
# added where the port drives nothing yet.
proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  # brackets inside a name would not survive the netlist and parasitics writers
  set base [string map {[ _ ] {}} $name]
  set inner [odb::dbNet_create $block "${base}_buffered"]
  lassign [port_center $name] x y
  add_buffer "${base}_buffer" $net $inner $x $y
  return $inner
}

# Drives an output port from a net through a buffer of its own. The constant
# that synthesis tied to the port is cut off.
proc drive_output_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        set port_buffer_input [$inst findITerm A]
        set tie [$port_buffer_input getNet]
        $port_buffer_input disconnect
        $port_buffer_input connect $net
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
          set driver [[lindex [$tie getITerms] 0] getInst]
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $tie
        }
        return
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  set outer [odb::dbNet_create $block $name]
  $bterm connect $outer
  lassign [port_center $name] x y
  add_buffer "[string map {[ _ ] {}} $name]_buffer" $net $outer $x $y
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc is_first_stage {flop} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern [plain_name $flop]]} {
      return 1
    }
  }
  return 0
}

# Orders one strip: north along its west half, south along its east half,
# each half in bands of four rows that alternate west and east, so that both
# ends sit near the south test pins.
proc snake {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set banded [lmap entry $part { list {*}$entry [expr {$direction * ([lindex $entry 2] / $::scan_band)}] }]
    set bands [lsort -integer -index 3 [lsort -integer -index 1 $banded]]
    set row {}
    set current ""
    foreach entry $bands {
      if {[lindex $entry 3] ne $current && [llength $row]} {
        lappend order {*}[expr {$current % 2 ? [lreverse $row] : $row}]
        set row {}
      }
      set current [lindex $entry 3]
      lappend row [lindex $entry 0]
    }
    lappend order {*}[expr {$current % 2 ? [lreverse $row] : $row}]
  }
  return $order
}

# flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { utl::error FLW 902 "scan stitch: [$inst getName] is clocked from '$port'" }
  }
}

# Chains 0 to 14 take the clk_core flops in strips from west to east, matched
# to the scan ports in the same order, and chain 15 takes the clk_reg flops.
set by_x [lmap entry [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [$flop getLocation] 0] }]] { lindex $entry 0 }]
set ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend ports [list $index [lindex [port_center "scan_in\[$index\]"] 0]]
}
set ports [lsort -integer -index 1 $ports]
set chains {}
set count [llength $by_x]
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * $count / $core_chains}]
  set last [expr {($strip + 1) * $count / $core_chains - 1}]
  dict set chains [lindex $ports $strip 0] [snake [lrange $by_x $first $last]]
}
dict set chains 15 [snake $reg_flops]

# no chain may end on the first stage of a synchronizer
dict for {chain order} $chains {
  set last [expr {[llength $order] - 1}]
  set other $last
  while {$other > 0 && [is_first_stage [lindex $order $other]]} {
    incr other -1
  }
  if {$other != $last} {
    set end_flop [lindex $order $last]
    lset order $last [lindex $order $other]
    lset order $other $end_flop
    dict set chains $chain $order
  }
}

# stitch, and write the order
set channel [open $chain_file w]
puts $channel "chain position instance clock inversions"
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
  set previous [port_input_net "scan_in\[$chain\]"]
  set clock [expr {$chain == 15 ? "clk_reg" : "clk_core"}]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    incr position
    puts $channel "$chain $position [plain_name $flop] $clock $position"
  }
  drive_output_port "scan_out\[$chain\]" $previous
  puts "scan stitch: chain $chain holds [llength $order] flops on $clock"
}
close $channel

# scan enable tree, built bottom up from bins of the SE pins: the scan flops'
# and the clock gates' test enables. Held constant by case analysis in both
# modes, the gates' enables were else left to the placer's buffering, which
# does not see their slew; the buffers that drive nothing afterwards go.
set root [port_input_net scan_en]
set sinks [lmap flop [concat $core_flops $reg_flops] { $flop findITerm SE }]
set gate_enable_nets {}
set gate_enables 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $root} {
      dict set gate_enable_nets [[$iterm getNet] getName] 1
    }
    lappend sinks $iterm
    incr gate_enables
  }
}
set level 0
set bin [ord::microns_to_dbu 12]
while {[llength $sinks] > 16} {
  incr level
  set groups {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" [list $sink $x $y]
  }
  set drivers {}
  set index 0
  dict for {key members} $groups {
    for {set start 0} {$start < [llength $members]} {incr start 20} {
      set part [lrange $members $start [expr {$start + 19}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $part { lindex $member 1 }]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $part { lindex $member 2 }]] / [llength $part]}]
      incr index
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      foreach member $part {
        set pin [lindex $member 0]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $net
      }
      set buffer [add_buffer "scan_enable_buffer_${level}_$index" $root $net $x $y]
      lappend drivers [$buffer findITerm A]
    }
  }
  set sinks $drivers
  set bin [expr {$bin * 4}]
}
puts "scan stitch: scan_en tree of $level levels, $gate_enables clock-gate test enables in it"

# the old buffering of the gates' enables, from the loads up
set removed 0
set pending [dict keys $gate_enable_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL" && $input ne $root} {
    lappend pending [$input getName]
  }
}
puts "scan stitch: $removed buffers of the gates' old enable nets removed"
