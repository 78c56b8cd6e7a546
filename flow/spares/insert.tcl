# Spare cells for later changes in metal alone, placed after global placement
# in islands near the logic that they may serve. Gates and the tie cell are
# dont_touch from here on; the flops join the clock tree and the scan chains,
# and are marked dont_touch once the tree is built (flow/hooks/cts_post.tcl).

set block [ord::get_db_block]
set db [ord::get_db]
set spare_dir [file dirname [file normalize [info script]]]

# plan
set kinds {}
set plan_islands 0
set port_islands {}
set channel [open $spare_dir/plan.txt]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [llength $line] {
    3 {
      lassign $line kind master count
      if {[$db findMaster $master] eq "NULL"} {
        utl::error FLW 910 "spares: no master $master"
      }
      lappend kinds [list $kind $master $count]
    }
    2 {
      lassign $line key value
      if {$key ne "islands"} {
        utl::error FLW 911 "spares: unknown plan line '$line'"
      }
      set plan_islands $value
    }
    5 {
      lassign $line key unit count size pattern
      if {$key ne "register_port"} {
        utl::error FLW 911 "spares: unknown plan line '$line'"
      }
      lappend port_islands [list $unit $count $size $pattern]
    }
    default { utl::error FLW 911 "spares: unknown plan line '$line'" }
  }
}
close $channel

proc spare_unit {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "u_regs"} {
    return [expr {[lindex $parts 1] eq "u_front" ? "u_regs.u_front" : "u_regs.u_core"}]
  }
  return [lindex $parts 0]
}

# Flat synthesis keeps the unit in register names only. Every other cell takes
# the unit that most of its neighbours on signal nets belong to, pass by pass
# outward from the registers. Nets of more than 32 pins (resets, enables) are
# left out, since they cross units.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAP* [$master getName]]} {
    continue
  }
  set unit ""
  if {[$master isSequential]} {
    set unit [spare_unit [$inst getName]]
  }
  dict set logic [$inst getName] $unit
}
for {set pass 0} {$pass < 6} {incr pass} {
  set votes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} {
      continue
    }
    set units {}
    set open {}
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      if {![dict exists $logic $name]} {
        continue
      }
      set unit [dict get $logic $name]
      if {$unit eq ""} {
        lappend open $name
      } else {
        lappend units $unit
      }
    }
    foreach name $open {
      foreach unit $units {
        dict incr votes "$name $unit"
      }
    }
  }
  if {![dict size $votes]} {
    break
  }
  set best {}
  dict for {key count} $votes {
    lassign $key name unit
    if {![dict exists $best $name] || $count > [lindex [dict get $best $name] 1]} {
      dict set best $name [list $unit $count]
    }
  }
  dict for {name entry} $best {
    dict set logic $name [lindex $entry 0]
  }
}

# cells and places of each unit
set places {}
set unlabelled 0
dict for {name unit} $logic {
  if {$unit eq ""} {
    incr unlabelled
    continue
  }
  dict lappend places $unit [[$block findInst $name] getLocation]
}
set total 0
dict for {unit cells} $places {
  incr total [llength $cells]
}

# islands in proportion to each unit's cells, largest remainders first
set shares {}
set given 0
dict for {unit cells} $places {
  set exact [expr {double($plan_islands) * [llength $cells] / $total}]
  dict set islands $unit [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend shares [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $plan_islands} {
    break
  }
  dict incr islands [lindex $entry 0]
  incr given
}

# islands to make: unit, count, size in island units, points to centre them on
set specs {}
foreach unit [lsort [dict keys $islands]] {
  if {[dict get $islands $unit] > 0} {
    lappend specs [list $unit [dict get $islands $unit] 1 [dict get $places $unit]]
  }
}
foreach entry $port_islands {
  lassign $entry unit count size pattern
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend points [$inst getLocation]
    }
  }
  if {![llength $points]} {
    utl::error FLW 912 "spares: no register matches $pattern"
  }
  lappend specs [list $unit $count $size $points]
}

# Island centres by k-means over the unit's cells, each moved onto the
# nearest cell of the unit, so that no centre lies on a macro or keep-out.
proc island_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {($x - $cx) * double($x - $cx) + ($y - $cy) * double($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sx sy n
      if {$n > 0} {
        lset centres $index [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
      }
    }
  }
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set best $centre
    set best_distance inf
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend snapped $best
  }
  return $snapped
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column [ord::microns_to_dbu 1.4]
set per_row 6
set island 0
set report {}
set added {}
foreach spec $specs {
  lassign $spec unit count size points
  set clock_net [[$block findBTerm [expr {$unit eq "u_regs.u_front" ? "clk_reg" : "clk_core"}]] getNet]
  foreach centre [island_centres $points $count] {
    lassign $centre cx cy
    set prefix [format spare_%02d $island]
    set low [odb::dbNet_create $block ${prefix}_low]
    set slot 0
    foreach entry $kinds {
      lassign $entry kind master_name number
      set master [$db findMaster $master_name]
      for {set index 0} {$index < ($kind eq "tie" ? $number : $number * $size)} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        set x [expr {$cx + ($slot % $per_row - $per_row / 2) * $column}]
        set y [expr {$cy + ($slot / $per_row - 2 * $size) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr slot
        foreach mterm [$master getMTerms] {
          set pin [$mterm getName]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {$kind eq "tie"} {
              [$inst findITerm $pin] connect $low
            }
          } elseif {$pin eq "CLK"} {
            [$inst findITerm $pin] connect $clock_net
          } elseif {$pin ni {SE SI}} {
            [$inst findITerm $pin] connect $low
          }
        }
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        dict incr added $kind
      }
    }
    $low setDoNotTouch 1
    lappend report [format "%s %s %d %.2f %.2f %s" $prefix $unit $size [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [$clock_net getName]]
    incr island
  }
}

set channel [open $::env(RESULTS_DIR)/spares.txt w]
puts $channel "island unit size x_um y_um clock"
puts $channel [join $report "\n"]
puts $channel ""
puts $channel "kind count"
dict for {kind count} $added {
  puts $channel "$kind $count"
}
close $channel
puts "spares: $island islands, [tcl::mathop::+ {*}[dict values $added]] cells ([join [lmap {kind count} $added { string cat $kind " " $count }] {, }]); $unlabelled of [dict size $logic] cells reached no unit"
