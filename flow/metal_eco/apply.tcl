# Maps the patch onto spare cells of the routed base layout and rewires it:
# no base cell is added, moved, resized or removed. The wires of every net
# whose pins change are taken out and get guides from an incremental global
# route of the whole layout; flow/metal_eco/route.tcl routes them again.

read_db $::env(DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PATCH_TCL)
set block [ord::get_db_block]
global_route -start_incremental

source [file join [file dirname [info script]] nets.tcl]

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
    qn - after {
      lassign [point_net $entry] net inst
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
# lowers the cost of the patch's timing below.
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

# logic depth: cells from a register or port to each net, and from it on,
# which orders the gates for timing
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
# Timing of an assignment, at SS. The spares follow a linear delay model
# (delay_model.py) and each wire is its pins' half perimeter, longer for many
# pins, with the kit's signal RC and an Elmore delay. The base layout gives
# the rest (latency.tcl): the arrival and slew of every net that can feed an
# input, the read data's arrival and required time at its flops, and the
# clock arrival of every spare flop, which the tree spreads over about 110 ps.
set wire_resistance 0.0323
set wire_capacitance 0.173
set channel [open $::env(DELAY_MODEL)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line kind master pin
  switch $kind {
    delay - slew {
      set model_${kind}($master/$pin/[lindex $line 3]) [lrange $line 4 end]
    }
    cap - setup {
      set model_${kind}($master/$pin) [lindex $line 3]
    }
    default {
      fail "delay model line '$line' is not understood"
    }
  }
}
close $channel

set latency_at {}
set budget inf
set channel [open $::env(LATENCY)]
foreach line [split [string trim [read $channel]] "\n"] {
  switch [lindex $line 0] {
    clock {
      lassign $line - name arrival
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string is double -strict $arrival]} {
        fail "latency line '$line' names no spare flop with a number"
      }
      dict set latency_at [join [inst_centre $inst] ,] $arrival
    }
    net {
      lassign $line - name arrival slew
      set base_timing($name) [list $arrival $slew]
    }
    pin {
      lassign $line - name arrival slew required clock
      set pin_timing($name) [list $arrival $slew $required]
      # the cycle that a spare flop's data pin has, as a base flop's has it
      set budget [expr {min($budget, $required - $clock)}]
    }
    default {
      fail "latency line '$line' is not understood"
    }
  }
}
close $channel
if {![dict size $latency_at] || $budget == inf} {
  fail "no spare flop latencies or data pin timing in $::env(LATENCY)"
}

# nets as the timing sees them: the patch cells on each, the base objects of
# its ports, and the cells in order of depth
set timed_nets {}
set net_cells {}
set net_load_cap {}
set net_taps {}
set net_endpoint {}
dict for {net pins} $net_pins {
  if {$net eq "clk"} {
    continue
  }
  lappend timed_nets $net
  set cap 0.0
  set names {}
  foreach entry $pins {
    lassign $entry name pin
    lappend names $name
    set master [spare_master [dict get $cell_masters $name]]
    if {[dict exists $cell_output $name] && [dict get $cell_output $name] eq $net} {
      continue
    }
    if {![info exists model_cap($master/$pin)]} {
      fail "the delay model has no pin $master/$pin"
    }
    set cap [expr {$cap + $model_cap($master/$pin)}]
  }
  dict set net_cells $net $names
  if {[dict exists $output_pins $net]} {
    set inst [[dict get $output_pins $net] getInst]
    set cap [expr {$cap + $model_cap(SDFHx1_ASAP7_75t_L/D)}]
    if {![info exists pin_timing([$inst getName])]} {
      fail "no base timing at [$inst getName]"
    }
    dict set net_endpoint $net [list [inst_centre $inst] [lindex $pin_timing([$inst getName]) 2]]
  }
  dict set net_load_cap $net $cap
  if {[dict exists $input_nets $net]} {
    set taps {}
    foreach candidate [dict get $input_nets $net] {
      set name [$candidate getName]
      set driver [net_driver $candidate]
      if {[lindex [dict get $points $net] 0] eq "d"} {
        # the old read data, as it arrives at its flop
        set inst [[lindex [point_net [dict get $points $net]] 1] getName]
        lassign $pin_timing($inst) arrival slew
      } elseif {[info exists base_timing($name)]} {
        lassign $base_timing($name) arrival slew
      } else {
        fail "no base timing for net $name"
      }
      # extra load slows a base driver by its drive strength
      set strength 1.0
      if {$driver ne "NULL"} {
        regexp {x(\d+)(?:p(\d+))?} [[$driver getMaster] getName] -> whole fraction
        set strength [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
      }
      set place [expr {$driver eq "NULL" ? [dict get $anchors $net] : [inst_centre $driver]}]
      lappend taps [list $candidate $place $arrival $slew [expr {5.3 / max($strength, 0.5)}] [expr {11.0 / max($strength, 0.5)}]]
    }
    dict set net_taps $net $taps
  }
}
set gates {}
dict for {name net} $cell_output {
  if {![dict exists $sequential $name]} {
    lappend gates [list $name [dict get $depth_in $net]]
  }
}
set comb_order [lmap entry [lsort -integer -index 1 $gates] { lindex $entry 0 }]
# each cell's arcs: the net on the input pin and the arc's model
set cell_arcs {}
dict for {net pins} $net_pins {
  foreach entry $pins {
    lassign $entry name pin
    set master [spare_master [dict get $cell_masters $name]]
    if {[dict exists $cell_output $name] && [dict get $cell_output $name] eq $net} {
      continue
    }
    if {[dict exists $sequential $name]} {
      if {$pin ne "CLK"} {
        continue
      }
      set arc $master/CLK/QN
    } else {
      set arc $master/$pin/Y
    }
    if {![info exists model_delay($arc)]} {
      fail "the delay model has no arc $arc"
    }
    dict lappend cell_arcs $name [concat [list $net] $model_delay($arc) $model_slew($arc)]
  }
}

# wire of a net: length in um, load in fF and Elmore delay in ps
proc wire {xs ys count cap} {
  global wire_resistance wire_capacitance
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set length [expr {$span * (1.0 + 0.1 * max(0, $count - 3))}]
  set load [expr {$wire_capacitance * $length + $cap}]
  list $length $load [expr {$wire_resistance * $span * ($wire_capacitance * $length / 2.0 + $cap)}]
}

# The cost of an assignment in ps: each endpoint's shortfall against a
# margin that covers the routed wires' detours, the worst one's ten times
# more, each net's slew above a target, and a little for wire.
set wire_only 0
set slack_margin 50.0
set slew_target 240.0
set wire_weight 0.02
set worst_weight 10.0
proc assignment_cost {{report ""}} {
  global timed_nets net_cells net_load_cap net_taps net_endpoint location cell_output cell_inputs cell_arcs
  global sequential latency_at budget comb_order slack_margin slew_target wire_weight worst_weight chosen_taps wire_only
  set cost 0.0
  foreach net $timed_nets {
    set xs {}
    set ys {}
    foreach name [dict get $net_cells $net] {
      lassign [dict get $location $name] x y
      lappend xs $x
      lappend ys $y
    }
    set count [llength $xs]
    if {[dict exists $net_endpoint $net]} {
      lassign [lindex [dict get $net_endpoint $net] 0] x y
      lappend xs $x
      lappend ys $y
      incr count
    }
    set cap [dict get $net_load_cap $net]
    if {[dict exists $net_taps $net]} {
      set best inf
      foreach tap [dict get $net_taps $net] {
        lassign $tap candidate place arrival slew delay_per_ff slew_per_ff
        lassign [wire [concat $xs [lindex $place 0]] [concat $ys [lindex $place 1]] [expr {$count + 1}] $cap] length load elmore
        set at [expr {$arrival + $delay_per_ff * $load + $elmore}]
        if {$at < $best} {
          set best $at
          set arrive($net) $at
          set slope($net) [expr {$slew + $slew_per_ff * $load + $elmore}]
          set span $length
          dict set chosen_taps $net $candidate
        }
      }
    } else {
      lassign [wire $xs $ys $count $cap] span load elmore
      set net_load($net) $load
      set net_elmore($net) $elmore
    }
    set cost [expr {$cost + $wire_weight * $span}]
  }
  if {$wire_only} {
    return [expr {$cost / $wire_weight}]
  }

  # flops launch at their clock arrival, gates in order of depth
  foreach name [dict keys $sequential] {
    set net [dict get $cell_output $name]
    lassign [lindex [dict get $cell_arcs $name] 0] - a b c d e f
    set load $net_load($net)
    set arrive($net) [expr {[dict get $latency_at [join [dict get $location $name] ,]] + $a + $b * 40.0 + $c * $load + $net_elmore($net)}]
    set slope($net) [expr {$d + $e * 40.0 + $f * $load + $net_elmore($net)}]
  }
  foreach name $comb_order {
    set net [dict get $cell_output $name]
    set load $net_load($net)
    set at 0.0
    set out 0.0
    foreach arc [dict get $cell_arcs $name] {
      lassign $arc input a b c d e f
      set at [expr {max($at, $arrive($input) + $a + $b * $slope($input) + $c * $load)}]
      set out [expr {max($out, $d + $e * $slope($input) + $f * $load)}]
    }
    set arrive($net) [expr {$at + $net_elmore($net)}]
    set slope($net) [expr {$out + $net_elmore($net)}]
  }

  set worst inf
  set worst_slew 0.0
  foreach net $timed_nets {
    if {$slope($net) > $slew_target} {
      set cost [expr {$cost + 0.5 * ($slope($net) - $slew_target)}]
    }
    set worst_slew [expr {max($worst_slew, $slope($net))}]
  }
  foreach name [dict keys $sequential] {
    set net [lindex [dict get $cell_inputs $name] 0]
    set slack [expr {[dict get $latency_at [join [dict get $location $name] ,]] + $budget - $arrive($net)}]
    set cost [expr {$cost + max(0.0, $slack_margin - $slack)}]
    set worst [expr {min($worst, $slack)}]
  }
  dict for {net endpoint} $net_endpoint {
    set slack [expr {[lindex $endpoint 1] - $arrive($net)}]
    set cost [expr {$cost + max(0.0, $slack_margin - $slack)}]
    set worst [expr {min($worst, $slack)}]
  }
  set cost [expr {$cost + $worst_weight * max(0.0, $slack_margin - $worst)}]
  if {$report ne ""} {
    upvar $report figures
    set figures [list $worst $worst_slew]
    if {[info exists ::env(ECO_MODEL_DUMP)]} {
      set channel [open $::env(ECO_MODEL_DUMP) w]
      foreach net $timed_nets {
        puts $channel [list $net [format %.1f $arrive($net)] [format %.1f $slope($net)] [expr {[info exists net_load($net)] ? [format %.1f $net_load($net)] : "-"}] [expr {[info exists net_elmore($net)] ? [format %.1f $net_elmore($net)] : "-"}]]
      }
      foreach name [dict keys $sequential] {
        puts $channel [list flop $name [dict get $latency_at [join [dict get $location $name] ,]]]
      }
      close $channel
    }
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

# improve: the spares of each master near the patch's base objects, its own
# among them, are tried for each cell in turn, a move or a trade, while the
# cost falls; then annealing (a fixed seed, so the stage repeats exactly)
# and the same descent again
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

proc place_cell {name spare} {
  global assigned owner location spare_place
  set current [dict get $assigned $name]
  set other [expr {[dict exists $owner $spare] ? [dict get $owner $spare] : ""}]
  dict set assigned $name $spare
  dict set owner $spare $name
  dict set location $name [dict get $spare_place $spare]
  if {$other ne ""} {
    dict set assigned $other $current
    dict set owner $current $other
    dict set location $other [dict get $spare_place $current]
  } else {
    dict unset owner $current
  }
}

# a recorded assignment (a report of this stage) is taken as it is
if {[info exists ::env(ECO_ASSIGNMENT)]} {
  set channel [open $::env(ECO_ASSIGNMENT)]
  set listed 0
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2 && [dict exists $cell_masters [lindex $line 0]]} {
      set spare [$block findInst [lindex $line 1]]
      if {$spare eq "NULL"} {
        fail "recorded spare [lindex $line 1] is not in the layout"
      }
      dict set spare_place $spare [inst_centre $spare]
      place_cell [lindex $line 0] $spare
      incr listed
    }
  }
  close $channel
  if {$listed != [dict size $cell_masters]} {
    fail "the recorded assignment places $listed of [dict size $cell_masters] patch cells"
  }
}

set start_cost [assignment_cost]
proc descend {} {
  global order pools assigned cost
  for {set round 0} {$round < 6} {incr round} {
    set improved 0
    foreach entry $order {
      lassign $entry name master
      set here [dict get $assigned $name]
      set best_cost [expr {$cost - 1e-6}]
      set best_spare ""
      foreach spare [dict get $pools [spare_master $master]] {
        if {$spare eq $here} {
          continue
        }
        place_cell $name $spare
        set trial [assignment_cost]
        place_cell $name $here
        if {$trial < $best_cost} {
          set best_cost $trial
          set best_spare $spare
        }
      }
      if {$best_spare ne ""} {
        place_cell $name $best_spare
        set cost $best_cost
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return $round
}
# Annealing: a random cell tries a random spare of its pool, a trade if
# another patch cell holds it, and a costlier result is taken with
# probability exp(-rise / T). Timed from the start, it stayed in a poor
# placement of the patch (-126 ps modelled, against +29 ps from an
# assignment made for wire), so it first anneals the wire alone, T falling
# from 300 um to 0.1 um, and then the cost, T falling from 100 ps to
# 0.02 ps (+37 ps modelled; from 20 ps it stopped at -18 ps).
proc anneal {first last steps} {
  global cells pools cell_masters assigned owner location spare_place
  set cost [assignment_cost]
  set best_cost $cost
  set best_assigned $assigned
  set temperature $first
  set cooling [expr {pow($last / $first, 100.0 / max($steps, 100))}]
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
    place_cell $name $spare
    set trial [assignment_cost]
    set delta [expr {$trial - $cost}]
    if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
      set cost $trial
      if {$cost < $best_cost - 1e-6} {
        set best_cost $cost
        set best_assigned $assigned
      }
    } else {
      place_cell $name $current
    }
  }
  set assigned $best_assigned
  set owner {}
  dict for {name spare} $assigned {
    dict set location $name [dict get $spare_place $spare]
    dict set owner $spare $name
  }
}
expr {srand(1)}
set cells [dict keys $cell_masters]
set rounds 0
if {![info exists ::env(ECO_ASSIGNMENT)]} {
  set wire_only 1
  anneal 300.0 0.1 150000
  set wire_only 0
  anneal 100.0 0.02 $::env(ECO_ANNEALING_STEPS)
  set cost [assignment_cost]
  set rounds [descend]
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
set end_cost [assignment_cost figures]
lassign $figures worst_slack worst_slew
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
puts "metal ECO: patch cost [format %.1f $start_cost] ps at the start, [format %.1f $end_cost] ps after annealing and $rounds rounds of descent; modelled worst setup [format %.1f $worst_slack] ps, worst slew [format %.1f $worst_slew] ps, deepest path $deepest cells"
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
    # the copy whose value reaches the loads first
    dict set patch_net $net [dict get $chosen_taps $net]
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
