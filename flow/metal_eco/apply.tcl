# Maps the patch onto spare cells of the routed base layout and rewires it:
# no base cell is added, moved, resized or removed. The wires of every net
# whose pins change are taken out and get guides from an incremental global
# route of the whole layout; flow/metal_eco/route.tcl routes them again.

read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PATCH_TCL)
set block [ord::get_db_block]
global_route -start_incremental

proc fail {message} {
  utl::error FLW 920 "metal ECO: $message"
}

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the base layout"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# nets that carry the same value as this one, through buffers and pairs of
# inverters
proc same_value_nets {net {inverted 0}} {
  set found {}
  if {!$inverted} {
    lappend found $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # hold buffers delay on purpose, so their outputs are no copies to take
    if {[string match spare_* [$inst getName]] || [string match hold* [$inst getName]]} {
      continue
    }
    if {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[same_value_nets $output $inverted]
      }
    } elseif {[regexp {^INV} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[same_value_nets $output [expr {!$inverted}]]
      }
    }
  }
  return $found
}

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CLKBUF)} $master] && ![string match clkbuf* [$driver getName]]} {
      return "gated by [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# points: each patch port bit as the base layout gives it
set points {}
set channel [open $::env(POINTS)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict set points [lindex $line 0] [lrange $line 1 end]
}
close $channel

set port_directions {}
foreach entry $patch_ports {
  lassign $entry direction port
  dict set port_directions $port $direction
  if {![dict exists $points $port]} {
    fail "patch port $port has no point in the base layout"
  }
}

# base side of each port bit: candidate nets and an anchor place
set clock_port ""
set input_nets {}
set output_pins {}
set anchors {}
dict for {port entry} $points {
  if {![dict exists $port_directions $port]} {
    fail "point $port is no port of the patch"
  }
  set kind [lindex $entry 0]
  set object [lindex $entry 1]
  switch $kind {
    clock {
      set clock_port $object
    }
    qn {
      set inst [find_inst $object]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "$object has no QN net"
      }
      dict set input_nets $port [same_value_nets $net]
      dict set anchors $port [inst_centre $inst]
    }
    after {
      # the one cell of the given master that all the named nets feed
      set pattern [lindex $entry 1]
      set common {}
      foreach name [lrange $entry 2 end] {
        set term [$block findNet [odb_name $name]]
        if {$term eq "NULL"} {
          fail "no net $name"
        }
        set loads [lmap iterm [$term getITerms] { expr {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]] ? [[$iterm getInst] getName] : ""} }]
        set common [expr {[llength $common] ? [lmap name $common { expr {$name in $loads ? $name : ""} }] : $loads}]
        set common [lsearch -all -inline -not $common {}]
      }
      if {[llength $common] != 1} {
        fail "[llength $common] $pattern cells are fed by all of [lrange $entry 2 end]"
      }
      set inst [$block findInst [lindex $common 0]]
      set net [[$inst findITerm Y] getNet]
      dict set input_nets $port [same_value_nets $net]
      dict set anchors $port [inst_centre $inst]
    }
    d {
      set inst [find_inst $object]
      if {[dict get $port_directions $port] eq "input"} {
        dict set input_nets $port [list [[$inst findITerm D] getNet]]
      } else {
        dict set output_pins $port [$inst findITerm D]
      }
      dict set anchors $port [inst_centre $inst]
    }
    default {
      fail "unknown point kind $kind"
    }
  }
}

# patch nets: the port or cell that drives each, and the pins on it
set net_ports {}
set net_pins {}
foreach entry $patch_ports {
  lassign $entry direction port
  dict lappend net_ports $port $port
}
set cell_masters {}
foreach entry $patch_cells {
  lassign $entry master name pins
  dict set cell_masters $name $master
  foreach {pin net} $pins {
    dict lappend net_pins $net [list $name $pin]
  }
}

# Patch cells are placed where their neighbours pull them: ports sit at
# their base objects, and each cell moves to the mean of what it connects to.
set places {}
set xs [lmap entry [dict values $anchors] { lindex $entry 0 }]
set ys [lmap entry [dict values $anchors] { lindex $entry 1 }]
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
dict for {name master} $cell_masters {
  dict set places $name $centre
}
for {set round 0} {$round < 40} {incr round} {
  set sums {}
  dict for {net pins} $net_pins {
    set members {}
    foreach entry $pins {
      lappend members [dict get $places [lindex $entry 0]]
    }
    if {[dict exists $anchors $net] && $net ne $clock_port} {
      lappend members [dict get $anchors $net]
    }
    if {$net eq "clk"} {
      continue
    }
    foreach entry $pins {
      set name [lindex $entry 0]
      foreach member $members {
        dict lappend sums $name $member
      }
    }
  }
  dict for {name members} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    dict set places $name [list $x $y]
  }
}

# free spares by master; a patch flop takes a spare scan flop
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  if {[[$inst getMaster] isSequential] && [clock_root [[$inst findITerm CLK] getNet]] ne $clock_port} {
    continue
  }
  dict lappend free $master $inst
}

proc spare_master {patch_master} {
  if {[string match DFFHQNx1_* $patch_master]} {
    return SDFHx1_ASAP7_75t_L
  }
  return $patch_master
}

# The patch takes the islands nearest to its centre, as few as hold the
# number of each master that it needs, so that its logic stays together; the
# islands are far apart compared with a gate's reach at 1.4 GHz.
set needs {}
dict for {name master} $cell_masters {
  dict incr needs [spare_master $master]
}
set island_spares {}
dict for {master spares} $free {
  foreach spare $spares {
    regexp {^(spare_[0-9]+)_} [$spare getName] -> island
    dict lappend island_spares $island $spare
  }
}
set island_distance {}
dict for {island spares} $island_spares {
  set sx 0
  set sy 0
  foreach spare $spares {
    lassign [inst_centre $spare] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $spares]
  lappend island_distance [list $island [expr {abs($sx / $n - [lindex $centre 0]) + abs($sy / $n - [lindex $centre 1])}]]
}
set chosen {}
set held {}
foreach entry [lsort -integer -index 1 $island_distance] {
  set short 0
  dict for {master count} $needs {
    if {![dict exists $held $master] || [dict get $held $master] < $count} {
      set short 1
    }
  }
  if {!$short} {
    break
  }
  set island [lindex $entry 0]
  lappend chosen $island
  foreach spare [dict get $island_spares $island] {
    dict incr held [[$spare getMaster] getName]
  }
}
set near {}
dict for {master spares} $free {
  set kept {}
  foreach spare $spares {
    regexp {^(spare_[0-9]+)_} [$spare getName] -> island
    if {$island in $chosen} {
      lappend kept $spare
    }
  }
  dict set near $master $kept
}
set free $near
puts "metal ECO: the patch takes [llength $chosen] islands, [join $chosen { }]"

# flops first, then gates, each cell to the nearest free spare of its master
set order [concat \
  [lsearch -all -inline -glob [lmap {name master} $cell_masters { list $name $master }] {* DFF*}] \
  [lsearch -all -inline -not -glob [lmap {name master} $cell_masters { list $name $master }] {* DFF*}]]
set assigned {}
foreach entry $order {
  lassign $entry name master
  set wanted [spare_master $master]
  if {![dict exists $free $wanted] || ![llength [dict get $free $wanted]]} {
    fail "no free spare $wanted for patch cell $name"
  }
  lassign [dict get $places $name] x y
  set best -1
  set best_distance inf
  set index 0
  foreach spare [dict get $free $wanted] {
    lassign [inst_centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set spare [lindex [dict get $free $wanted] $best]
  dict set free $wanted [lreplace [dict get $free $wanted] $best $best]
  dict set assigned $name $spare
  if {[string match DFF* $master]} {
    set root [clock_root [[$spare findITerm CLK] getNet]]
    if {$root ne $clock_port} {
      fail "spare [$spare getName] for $name is clocked from '$root', not $clock_port"
    }
  }
}

# base net of each patch net
dict for {name spare} $assigned {
  $spare setDoNotTouch 0
}
set changed {}
set new_nets 0
set patch_net {}
dict for {net pins} $net_pins {
  if {$net eq "clk"} {
    continue
  }
  if {[dict exists $input_nets $net]} {
    # the candidate nearest to the loads that it feeds
    set loads [lmap entry $pins { inst_centre [dict get $assigned [lindex $entry 0]] }]
    set best ""
    set best_distance inf
    foreach candidate [dict get $input_nets $net] {
      set driver [net_driver $candidate]
      lassign [expr {$driver eq "NULL" ? [dict get $anchors $net] : [inst_centre $driver]}] dx dy
      set distance 0
      foreach load $loads {
        set distance [expr {$distance + abs([lindex $load 0] - $dx) + abs([lindex $load 1] - $dy)}]
      }
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    dict set patch_net $net $best
    continue
  }
  set driver ""
  foreach entry $pins {
    lassign $entry name pin
    set spare [dict get $assigned $name]
    set mterm [[$spare getMaster] findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "spare [$spare getName] has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set driver [$spare findITerm $pin]
    }
  }
  if {$driver eq ""} {
    fail "patch net $net has no driver"
  }
  if {[$driver getNet] ne "NULL"} {
    dict set patch_net $net [$driver getNet]
  } else {
    set base_net [odb::dbNet_create $block "metal_eco[string trim $net _]"]
    $driver connect $base_net
    dict set patch_net $net $base_net
    incr new_nets
  }
}

# rewire the spares' inputs; a spare flop keeps its clock and scan pins
dict for {net pins} $net_pins {
  if {$net eq "clk"} {
    continue
  }
  set base_net [dict get $patch_net $net]
  dict set changed [$base_net getName] 1
  foreach entry $pins {
    lassign $entry name pin
    set iterm [[dict get $assigned $name] findITerm $pin]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $base_net
  }
}

# the patch's outputs take over the base pins
dict for {port iterm} $output_pins {
  set net [lindex [dict get $net_ports $port] 0]
  set base_net [dict get $patch_net $port]
  set old [$iterm getNet]
  dict set changed [$old getName] 1
  dict set changed [$base_net getName] 1
  $iterm disconnect
  $iterm connect $base_net
}

dict for {name spare} $assigned {
  $spare setDoNotTouch 1
}

# the changed nets lose their wires, to be routed again
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
write_guides $::env(GUIDES_OUT)
write_def $::env(DEF_OUT)

set channel [open $::env(CHANGED_OUT) w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel

set used {}
dict for {name spare} $assigned {
  dict incr used [[$spare getMaster] getName]
}
set channel [open $::env(REPORT_FILE) w]
puts $channel "spares used by master"
dict for {master count} $used {
  puts $channel "$master $count"
}
puts $channel "\npatch cell, spare"
dict for {name spare} $assigned {
  puts $channel "$name [$spare getName]"
}
close $channel
puts "metal ECO: [dict size $assigned] spares used, $new_nets new nets, [dict size $changed] nets changed, $unrouted of them had wires"
