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

# Each patch cell takes a free spare of its master anywhere on the die. The
# cells start on the spares nearest to where their neighbours pull them, and
# then move, or trade places with a patch cell of the same master, while that
# shortens the patch's wires. A net's length is weighted by the longest path
# of patch cells through it, since the islands are far apart compared with a
# gate's reach at 1.4 GHz and a long path can afford no long wire.
set db_masters {}
dict for {name master} $cell_masters {
  set spare_name [spare_master $master]
  set lib_master [[ord::get_db] findMaster $spare_name]
  if {$lib_master eq "NULL"} {
    fail "no master $spare_name in the layout's libraries"
  }
  dict set db_masters $name $lib_master
}
proc pin_is_output {lib_master pin} {
  set mterm [$lib_master findMTerm $pin]
  if {$mterm eq "NULL"} {
    fail "master [$lib_master getName] has no pin $pin"
  }
  expr {[$mterm getIoType] eq "OUTPUT"}
}

# logic depth: cells from a register or port to each net, and from it on
set net_driver_cell {}
set cell_inputs {}
set cell_output {}
dict for {net pins} $net_pins {
  foreach entry $pins {
    lassign $entry name pin
    if {[pin_is_output [dict get $db_masters $name] $pin]} {
      dict set net_driver_cell $net $name
      dict set cell_output $name $net
    } elseif {$net ne "clk"} {
      dict lappend cell_inputs $name $net
    }
  }
}
set sequential {}
dict for {name master} $cell_masters {
  if {[[dict get $db_masters $name] isSequential]} {
    dict set sequential $name 1
  }
}
set depth_in {}
set depth_out {}
dict for {net pins} $net_pins {
  dict set depth_in $net 0
  dict set depth_out $net 0
}
# A base D net taken as an input (the read data's old value) arrives at the
# end of the base logic, about eight cells into the cycle: in the layout of
# run 65's successor, a read OR placed 45 um from its register missed setup
# by 105 ps on the base read path.
set late_depth 8
dict for {port entry} $points {
  if {[lindex $entry 0] eq "d" && [dict get $port_directions $port] eq "input" && [dict exists $depth_in $port]} {
    dict set depth_in $port $late_depth
  }
}
for {set round 0} {$round < [dict size $cell_masters] + 1} {incr round} {
  set moved 0
  dict for {name net} $cell_output {
    if {[dict exists $sequential $name] || ![dict exists $cell_inputs $name]} {
      continue
    }
    set level 0
    foreach input [dict get $cell_inputs $name] {
      set level [expr {max($level, [dict get $depth_in $input] + 1)}]
      set back [expr {[dict get $depth_out $net] + 1}]
      if {$back > [dict get $depth_out $input]} {
        dict set depth_out $input $back
        set moved 1
      }
    }
    if {$level > [dict get $depth_in $net]} {
      dict set depth_in $net $level
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
}
if {$moved} {
  fail "the patch has a combinational loop"
}
set deepest 1
dict for {net pins} $net_pins {
  set deepest [expr {max($deepest, [dict get $depth_in $net] + [dict get $depth_out $net])}]
}
set net_weight {}
dict for {net pins} $net_pins {
  set share [expr {double([dict get $depth_in $net] + [dict get $depth_out $net]) / $deepest}]
  dict set net_weight $net [expr {1.0 + 8.0 * $share * $share}]
}

# free spares by master, with their places
set spare_place {}
dict for {master spares} $free {
  foreach spare $spares {
    dict set spare_place $spare [inst_centre $spare]
  }
}
set cell_nets {}
dict for {net pins} $net_pins {
  if {$net eq "clk"} {
    continue
  }
  foreach entry $pins {
    dict set cell_nets [lindex $entry 0] $net 1
  }
}
proc net_cost {net} {
  global net_pins anchors clock_port location net_weight
  set xs {}
  set ys {}
  foreach entry [dict get $net_pins $net] {
    lassign [dict get $location [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $anchors $net]} {
    lassign [dict get $anchors $net] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[dict get $net_weight $net] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Clock arrival of each spare flop at SS on the base layout (latency.tcl).
# The tree clocks the islands up to about 110 ps apart, so a patch path from
# a flop clocked late into one clocked early costs a penalty for each ps by
# which it comes late: 4,000 units, about what 0.5 um of the deepest paths'
# wire costs, since an x1 gate loses about 1.5 ps on each um at SS.
set skew_cost 4000.0
set latency_at {}
set channel [open $::env(LATENCY)]
set latency_count 0
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name arrival
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $arrival]} {
    fail "latency line '$line' names no spare flop with a number"
  }
  dict set latency_at [join [inst_centre $inst] ,] $arrival
  incr latency_count
}
close $channel
if {$latency_count == 0} {
  fail "no spare flop latencies in $::env(LATENCY)"
}

# flop pairs joined by patch gates: launch, capture
set launches {}
proc net_launches {net} {
  global launches net_driver_cell sequential cell_inputs
  if {[dict exists $launches $net]} {
    return [dict get $launches $net]
  }
  dict set launches $net {}
  set found {}
  if {[dict exists $net_driver_cell $net]} {
    set driver [dict get $net_driver_cell $net]
    if {[dict exists $sequential $driver]} {
      set found [list $driver]
    } elseif {[dict exists $cell_inputs $driver]} {
      foreach input [dict get $cell_inputs $driver] {
        foreach launch [net_launches $input] {
          if {$launch ni $found} {
            lappend found $launch
          }
        }
      }
    }
  }
  dict set launches $net $found
  return $found
}
set pairs_of {}
set flop_pairs {}
foreach capture [dict keys $sequential] {
  foreach input [dict get $cell_inputs $capture] {
    foreach launch [net_launches $input] {
      if {$launch ne $capture && ![dict exists $flop_pairs "$launch $capture"]} {
        dict set flop_pairs "$launch $capture" 1
        dict lappend pairs_of $launch [list $launch $capture]
        dict lappend pairs_of $capture [list $launch $capture]
      }
    }
  }
}

proc pair_cost {pair} {
  global location latency_at skew_cost
  lassign $pair launch capture
  set late [expr {[dict get $latency_at [join [dict get $location $launch] ,]] - [dict get $latency_at [join [dict get $location $capture] ,]]}]
  expr {$late > 0 ? $skew_cost * $late : 0.0}
}

proc skew_total {} {
  global flop_pairs
  set cost 0.0
  foreach pair [dict keys $flop_pairs] {
    set cost [expr {$cost + [pair_cost $pair]}]
  }
  return $cost
}

proc cells_cost {names} {
  global cell_nets pairs_of
  set nets {}
  set pairs {}
  foreach name $names {
    if {[dict exists $cell_nets $name]} {
      foreach net [dict keys [dict get $cell_nets $name]] {
        dict set nets $net 1
      }
    }
    if {[dict exists $pairs_of $name]} {
      foreach pair [dict get $pairs_of $name] {
        dict set pairs $pair 1
      }
    }
  }
  set cost 0.0
  foreach net [dict keys $nets] {
    set cost [expr {$cost + [net_cost $net]}]
  }
  foreach pair [dict keys $pairs] {
    set cost [expr {$cost + [pair_cost $pair]}]
  }
  return $cost
}

# start: flops first, then gates, each on the nearest free spare
set order [concat \
  [lsearch -all -inline -glob [lmap {name master} $cell_masters { list $name $master }] {* DFF*}] \
  [lsearch -all -inline -not -glob [lmap {name master} $cell_masters { list $name $master }] {* DFF*}]]
set assigned {}
set location {}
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
    lassign [dict get $spare_place $spare] sx sy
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
  dict set location $name [dict get $spare_place $spare]
}

# improve: the best move or trade of each cell in turn, until none shortens,
# then annealing (a fixed seed, so the stage repeats exactly), which leaves
# the groups of cells that a single move cannot shift, and the descent again
set cells_of_master {}
dict for {name master} $cell_masters {
  dict lappend cells_of_master [spare_master $master] $name
}
set start_cost 0.0
dict for {net pins} $net_pins {
  if {$net ne "clk"} {
    set start_cost [expr {$start_cost + [net_cost $net]}]
  }
}
set start_cost [expr {$start_cost + [skew_total]}]
proc descend {} {
  global order free location assigned spare_place cells_of_master
  for {set round 0} {$round < 30} {incr round} {
    set improved 0
    foreach entry $order {
      lassign $entry name master
      set wanted [spare_master $master]
      set here [dict get $location $name]
      set before [cells_cost [list $name]]
      set best_gain 1e-6
      set best_move ""
      set index 0
      foreach spare [dict get $free $wanted] {
        dict set location $name [dict get $spare_place $spare]
        set gain [expr {$before - [cells_cost [list $name]]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_move [list free $index]
        }
        incr index
      }
      dict set location $name $here
      foreach other [dict get $cells_of_master $wanted] {
        if {$other eq $name} {
          continue
        }
        set there [dict get $location $other]
        set pair_before [cells_cost [list $name $other]]
        dict set location $name $there
        dict set location $other $here
        set gain [expr {$pair_before - [cells_cost [list $name $other]]}]
        dict set location $name $here
        dict set location $other $there
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_move [list trade $other]
        }
      }
      if {$best_move eq ""} {
        continue
      }
      set improved 1
      lassign $best_move kind target
      if {$kind eq "free"} {
        set spare [lindex [dict get $free $wanted] $target]
        dict set free $wanted [lreplace [dict get $free $wanted] $target $target [dict get $assigned $name]]
        dict set assigned $name $spare
        dict set location $name [dict get $spare_place $spare]
      } else {
        set spare [dict get $assigned $target]
        dict set assigned $target [dict get $assigned $name]
        dict set assigned $name $spare
        dict set location $target $here
        dict set location $name [dict get $spare_place $spare]
      }
    }
    if {!$improved} {
      break
    }
  }
  return $round
}

set rounds [descend]

# Annealing: a random cell tries a random spare of its master near the
# patch (a trade if another patch cell holds it), and a longer result is
# taken with probability exp(-longer / T); T falls from 300 um to 0.1 um
# (lengths weighted as above), enough to move a group of cells that sits
# on a far island.
expr {srand(1)}
set xs [lmap entry [dict values $anchors] { lindex $entry 0 }]
set ys [lmap entry [dict values $anchors] { lindex $entry 1 }]
set margin 30000
set low_x [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set high_x [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set low_y [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set high_y [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set pools {}
set owner {}
dict for {name spare} $assigned {
  dict set owner $spare $name
}
dict for {master spares} $free {
  dict set pools $master {}
}
dict for {name spare} $assigned {
  dict lappend pools [spare_master [dict get $cell_masters $name]] $spare
}
dict for {master spares} $free {
  foreach spare $spares {
    lassign [dict get $spare_place $spare] x y
    if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
      dict lappend pools $master $spare
    }
  }
}
set every_spare {}
dict for {master spares} $free {
  dict set every_spare $master $spares
}
dict for {name spare} $assigned {
  dict lappend every_spare [spare_master [dict get $cell_masters $name]] $spare
}
set cells [dict keys $cell_masters]
set cost 0.0
dict for {net pins} $net_pins {
  if {$net ne "clk"} {
    set cost [expr {$cost + [net_cost $net]}]
  }
}
set cost [expr {$cost + [skew_total]}]
set best_cost $cost
set best_assigned $assigned
set temperature 300000.0
set steps 150000
set cooling [expr {pow(100.0 / $temperature, 100.0 / $steps)}]
for {set step 0} {$step < $steps} {incr step} {
  if {$step % 100 == 99} {
    set temperature [expr {$temperature * $cooling}]
  }
  set name [lindex $cells [expr {int(rand() * [llength $cells])}]]
  set pool [dict get $pools [spare_master [dict get $cell_masters $name]]]
  set spare [lindex $pool [expr {int(rand() * [llength $pool])}]]
  set current [dict get $assigned $name]
  if {$spare eq $current} {
    continue
  }
  set other [expr {[dict exists $owner $spare] ? [dict get $owner $spare] : ""}]
  set touched [expr {$other eq "" ? [list $name] : [list $name $other]}]
  set before [cells_cost $touched]
  dict set location $name [dict get $spare_place $spare]
  if {$other ne ""} {
    dict set location $other [dict get $spare_place $current]
  }
  set delta [expr {[cells_cost $touched] - $before}]
  if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
    dict set assigned $name $spare
    dict set owner $spare $name
    if {$other ne ""} {
      dict set assigned $other $current
      dict set owner $current $other
    } else {
      dict unset owner $current
    }
    set cost [expr {$cost + $delta}]
    if {$cost < $best_cost - 1e-6} {
      set best_cost $cost
      set best_assigned $assigned
    }
  } else {
    dict set location $name [dict get $spare_place $current]
    if {$other ne ""} {
      dict set location $other [dict get $spare_place $spare]
    }
  }
}
set assigned $best_assigned
dict for {name spare} $assigned {
  dict set location $name [dict get $spare_place $spare]
}
set taken {}
dict for {name spare} $assigned {
  dict set taken $spare 1
}
set free {}
dict for {master spares} $every_spare {
  dict set free $master {}
  foreach spare $spares {
    if {![dict exists $taken $spare]} {
      dict lappend free $master $spare
    }
  }
}
set rounds [expr {$rounds + [descend]}]
set end_cost 0.0
dict for {net pins} $net_pins {
  if {$net ne "clk"} {
    set end_cost [expr {$end_cost + [net_cost $net]}]
  }
}
set end_cost [expr {$end_cost + [skew_total]}]
set chosen {}
dict for {name spare} $assigned {
  regexp {^(spare_[0-9]+)_} [$spare getName] -> island
  dict incr chosen $island
  if {[string match DFF* [dict get $cell_masters $name]]} {
    set root [clock_root [[$spare findITerm CLK] getNet]]
    if {$root ne $clock_port} {
      fail "spare [$spare getName] for $name is clocked from '$root', not $clock_port"
    }
  }
}
puts "metal ECO: patch cost (weighted wire and clock skew) [format %.0f [expr {$start_cost / 1000.0}]] at the start, [format %.0f [expr {$end_cost / 1000.0}]] after annealing and $rounds rounds of descent, deepest path $deepest cells"
puts "metal ECO: the patch takes [dict size $chosen] islands, [join [lsort -dictionary [dict keys $chosen]] { }]"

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

# A tie net whose island gave spares to the patch is routed again, and the
# router strings its inputs in a chain: a large island's 167 inputs then saw
# 381 ps of slew at SS, against 115 ps on the base layout's tree and 32 ps on
# one of 59 inputs. So a rerouted tie net keeps at most TIE_LOADS inputs, its
# free buffers' own among them; the rest, split by place, move to the outputs
# of the island's free spare buffers, each of which stays on the tie net and
# drives a constant 0.
set TIE_LOADS 60
# a spare BUFx2 gave 346 ps of slew at SS on 54 inputs (56 fF), so each
# drives at most 30
set BUFFER_LOADS 30
set tie_splits {}
foreach name [lsort [dict keys $changed]] {
  if {![regexp {^(spare_[0-9]+)_low$} $name -> island]} {
    continue
  }
  set tie_net [$block findNet $name]
  set buffers {}
  foreach spare [expr {[dict exists $free BUFx2_ASAP7_75t_L] ? [dict get $free BUFx2_ASAP7_75t_L] : {}}] {
    if {[string match ${island}_* [$spare getName]]} {
      lappend buffers $spare
    }
  }
  # the island's free buffers keep their inputs on the tie net
  set buffer_names [lmap buffer $buffers { $buffer getName }]
  set loads {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $buffer_names} {
      lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  set keep [expr {$TIE_LOADS - [llength $buffers]}]
  if {[llength $loads] <= $keep} {
    continue
  }
  set tie_cell [net_driver $tie_net]
  if {$tie_cell eq "NULL"} {
    fail "tie net $name has no driver"
  }
  lassign [inst_centre $tie_cell] tx ty
  # the inputs nearest the tie cell stay with it; the rest are split by x
  # into runs of at most BUFFER_LOADS, one for each buffer
  set loads [lsort -integer -index 3 [lmap load $loads {
    list {*}$load [expr {abs([lindex $load 1] - $tx) + abs([lindex $load 2] - $ty)}]
  }]]
  set rest [lsort -integer -index 1 [lrange $loads $keep end]]
  set needed [expr {([llength $rest] + $BUFFER_LOADS - 1) / $BUFFER_LOADS}]
  if {[llength $buffers] < $needed} {
    fail "tie net $name keeps [llength $loads] inputs, and its island has [llength $buffers] free buffers for $needed runs"
  }
  set size [expr {([llength $rest] + $needed - 1) / $needed}]
  set runs [list [lrange $loads 0 [expr {$keep - 1}]]]
  for {set start 0} {$start < [llength $rest]} {incr start $size} {
    lappend runs [lrange $rest $start [expr {$start + $size - 1}]]
  }
  set centres [lmap run $runs {
    list [expr {[tcl::mathop::+ {*}[lmap load $run { lindex $load 1 }]] / [llength $run]}] \
         [expr {[tcl::mathop::+ {*}[lmap load $run { lindex $load 2 }]] / [llength $run]}]
  }]
  set kept 0
  $tie_net setDoNotTouch 0
  set index 0
  set split 0
  foreach run $runs centre $centres {
    if {$index == $kept} {
      incr index
      continue
    }
    # the free buffer nearest the run's centre drives it
    set chosen -1
    set best inf
    set bindex 0
    foreach buffer $buffers {
      lassign [inst_centre $buffer] bx by
      set distance [expr {abs($bx - [lindex $centre 0]) + abs($by - [lindex $centre 1])}]
      if {$distance < $best} {
        set best $distance
        set chosen $bindex
      }
      incr bindex
    }
    set buffer [lindex $buffers $chosen]
    set buffers [lreplace $buffers $chosen $chosen]
    dict set free BUFx2_ASAP7_75t_L [lsearch -all -inline -not -exact [dict get $free BUFx2_ASAP7_75t_L] $buffer]
    incr split
    set net [odb::dbNet_create $block "${name}_$split"]
    $buffer setDoNotTouch 0
    [$buffer findITerm Y] connect $net
    foreach load $run {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $touch
    }
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    dict set changed [$net getName] 1
    dict lappend tie_splits $name [list [$buffer getName] [$net getName] [llength $run]]
    incr index
  }
  $tie_net setDoNotTouch 1
  puts "metal ECO: tie net $name kept [llength [lindex $runs $kept]] of [llength $loads] inputs, $split spare buffers drive the rest"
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
puts $channel "\ntie net, spare buffer, its net and inputs"
dict for {name splits} $tie_splits {
  foreach entry $splits {
    puts $channel "$name [join $entry { }]"
  }
}
puts $channel "\npatch cell, spare"
dict for {name spare} $assigned {
  puts $channel "$name [$spare getName]"
}
close $channel
puts "metal ECO: [dict size $assigned] spares used, $new_nets new nets, [dict size $changed] nets changed, $unrouted of them had wires"
