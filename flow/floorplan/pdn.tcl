source [file join [file dirname [file normalize [info script]]] .. rules reserved_tracks.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# straps beside wide obstructions
# The keep-out's obstructions are far wider than 1 um, so an M8 or M9 strap
# that runs alongside one for more than 1.8 um must stay 1 um from it. The
# grid generator cuts the straps that cross an obstruction but not those that
# pass this close, so such a strap is left out over its whole length.
proc obstruction_side {layer center half} {
  upvar block block core core
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set along [expr {$horizontal ? [list [$core xMin] [$core xMax]] : [list [$core yMin] [$core yMax]]}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along_low along_high low high
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along_low along_high low high
    }
    set run [expr {min([lindex $along 1], $along_high) - max([lindex $along 0], $along_low)}]
    if {$run <= 0} {
      continue
    }
    set spacing [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] $run]
    if {$center + $half > $low - $spacing && $center + $half <= $low} {
      return -1
    }
    if {$center - $half < $high + $spacing && $center - $half >= $high} {
      return 1
    }
  }
  return 0
}

# Straps of one set at a pitch, in runs between the sets left out. Each run
# holds every net of the set, because the grid generator drops an M9 strap that
# comes 0.06 um from one of another run.
proc add_straps {layer_name nets width spacing pitch offset} {
  upvar block block tech tech core core dbu dbu skipped skipped
  set layer [$tech findLayer $layer_name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list [$core yMin] [$core yMax]] low high
  } else {
    lassign [list [$core xMin] [$core xMax]] low high
  }
  set step [expr {round($pitch * $dbu)}]
  set half [expr {round($width * $dbu) / 2}]
  set shift [expr {round(($width + $spacing) * $dbu)}]
  set first [expr {$low + round($offset * $dbu)}]
  set start $first
  for {set center $first} {$center <= $high} {incr center $step} {
    set near 0
    set strap $center
    foreach net_name $nets {
      set side [obstruction_side $layer $strap $half]
      if {$side != 0} {
        dict set skipped $layer_name $net_name $strap $side
        set near 1
      }
      incr strap $shift
    }
    if {!$near} {
      continue
    }
    if {$center > $start} {
      add_pdn_stripe -grid core -layer $layer_name -nets $nets -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {double($start - $low) / $dbu}] -number_of_straps [expr {($center - $start) / $step}]
    }
    set start [expr {$center + $step}]
  }
  if {$start <= $high} {
    add_pdn_stripe -grid core -layer $layer_name -nets $nets -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {double($start - $low) / $dbu}]
  }
}

# rails, straps over the rails on M8, straps on M9 as the block's pins
# M8 straps are centred on the rails, VSS on even and VDD on odd row edges.
# M9 straps stay under 0.5 um, the widest with the 0.04 um spacing, so that
# each net covers 44% of M9; wider straps need 0.5 to 1 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set skipped [dict create]
add_straps M8 VSS 0.144 0 0.54 0
add_straps M8 VDD 0.144 0 0.54 0.27
add_straps M9 {VSS VDD} 0.48 0.06 1.08 0.27
dict for {layer_name nets} $skipped {
  dict for {net_name straps} $nets {
    puts "pdn: $layer_name $net_name straps left out beside obstructions: [dict size $straps]"
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Via stacks from the M2 rails and the macros' M4 pins up to M8 are drawn
# here, since the grid generator would land their M6 and M7 parts on
# reserved tracks. Each stack runs up one M3, M5 and M7 track; the M5 landing
# is stretched to the nearest free M6 track, and the M7 landing back to the
# strap over the rail.

# A stack has six cuts in series (about 75 ohm), so one every 5.4 um along a
# rail keeps its share of the drop under 1 mV at 4 uA/um2.
set column_pitch [expr {round(5.4 * $dbu)}]
set macro_margin [expr {round(1.0 * $dbu)}]
set strap_pitch [expr {round(0.54 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc track_list {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc nearest {sorted value} {
  set low 0
  set high [expr {[llength $sorted] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $sorted $middle] < $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set a [lindex $sorted $low]
  set b [lindex $sorted $high]
  return [expr {abs($a - $value) <= abs($b - $value) ? $a : $b}]
}

proc free_tracks {layer_name} {
  set reserved [reserved_track_positions $layer_name]
  set free {}
  foreach track [track_list $layer_name] {
    if {$track ni $reserved} {
      lappend free $track
    }
  }
  return $free
}

set m3_tracks [track_list M3]
set m4_tracks [track_list M4]
set m5_tracks [track_list M5]
set m6_free [free_tracks M6]
set m7_free [free_tracks M7]

foreach layer_name {M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half_width($layer_name) [expr {[$layer getWidth] / 2}]
  # the minimum area comes in square microns or, from some databases, in database units
  set area [$layer getArea]
  if {$area > 1.0} {
    set area [expr {double($area) / $dbu / $dbu}]
  }
  set min_length($layer_name) [expr {int(ceil($area * $dbu * $dbu / [$layer getWidth]))}]
}
foreach {via_name} {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {
  set via($via_name) [$tech findVia $via_name]
}

proc landing {swire layer_name x0 y0 x1 y1} {
  upvar tech tech half_width half_width min_length min_length
  set layer [$tech findLayer $layer_name]
  set half $half_width($layer_name)
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [lsort -integer [list $x0 $x1]] low high
    set extra [expr {max(0, $min_length($layer_name) - ($high - $low)) / 2 + 1}]
    odb::dbSBox_create $swire $layer [expr {$low - $extra}] [expr {$y0 - $half}] [expr {$high + $extra}] [expr {$y0 + $half}] STRIPE
  } else {
    lassign [lsort -integer [list $y0 $y1]] low high
    set extra [expr {max(0, $min_length($layer_name) - ($high - $low)) / 2 + 1}]
    odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$low - $extra}] [expr {$x0 + $half}] [expr {$high + $extra}] STRIPE
  }
}

# from M4 at (x5, y4) or from an M2 rail at y, up to the M8 strap at y8
proc stack {swire column y4 y8 {rail ""}} {
  upvar m3_tracks m3_tracks m5_tracks m5_tracks m6_free m6_free m7_free m7_free via via
  upvar tech tech half_width half_width min_length min_length landed landed
  set x7 [nearest $m7_free $column]
  set x5 [nearest $m5_tracks $x7]
  if {$rail ne ""} {
    set x3 [nearest $m3_tracks $x5]
    odb::dbSBox_create $swire $via(VIA23) $x3 $rail STRIPE
    landing $swire M3 $x3 $rail $x3 $y4
    odb::dbSBox_create $swire $via(VIA34) $x3 $y4 STRIPE
    landing $swire M4 $x3 $y4 $x5 $y4
  }
  set y6 [nearest $m6_free $y4]
  odb::dbSBox_create $swire $via(VIA45) $x5 $y4 STRIPE
  landing $swire M5 $x5 $y4 $x5 $y6
  odb::dbSBox_create $swire $via(VIA56) $x5 $y6 STRIPE
  landing $swire M6 $x5 $y6 $x7 $y6
  odb::dbSBox_create $swire $via(VIA67) $x7 $y6 STRIPE
  landing $swire M7 $x7 $y6 $x7 $y8
  if {![dict exists $landed $x7 $y8]} {
    odb::dbSBox_create $swire $via(VIA78) $x7 $y8 STRIPE
    dict set landed $x7 $y8 1
  }
}

# strap centres: VSS on even row edges from the core's south edge, VDD on odd
# A stack whose strap was left out lands on the next strap of its net away
# from the obstruction, which stacks of the rails in between may share.
proc strap_center {net_name y} {
  upvar core core strap_pitch strap_pitch row_height row_height skipped skipped
  set phase [expr {$net_name eq "VDD" ? $row_height : 0}]
  set steps [expr {round(double($y - [$core yMin] - $phase) / $strap_pitch)}]
  set center [expr {[$core yMin] + $phase + $steps * $strap_pitch}]
  while {[dict exists $skipped M8 $net_name $center]} {
    incr center [expr {[dict get $skipped M8 $net_name $center] * $strap_pitch}]
  }
  return $center
}

proc columns {net_name low high {pitch 0}} {
  upvar core core column_pitch column_pitch
  set step [expr {$pitch > 0 ? $pitch : $column_pitch}]
  set phase [expr {$net_name eq "VDD" ? $step / 4 : 3 * $step / 4}]
  set first [expr {int(ceil(double($low - [$core xMin] - $phase) / $step))}]
  set result {}
  for {set x [expr {[$core xMin] + $phase + $first * $step}]} {$x <= $high} {incr x $step} {
    lappend result $x
  }
  if {$result eq "" && $high > $low} {
    lappend result [expr {($low + $high) / 2}]
  }
  return $result
}

set landed [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set swires($net_name) [odb::dbSWire_create $net ROUTED]
  set count($net_name) 0
}

# rails: one per row edge, over the union of the rows that share it
# Stacks keep two M9 pitches from a rail's end, where the strap of their net
# may have been trimmed back to its last M9 crossing.
set end_margin [expr {round(1.08 * $dbu)}]
set rails [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$row getOrient] eq "R0"} {
    set edges [list [$box yMin] VSS [$box yMax] VDD]
  } else {
    set edges [list [$box yMin] VDD [$box yMax] VSS]
  }
  foreach {y net_name} $edges {
    dict lappend rails [list $y $net_name] [list [$box xMin] [$box xMax]]
  }
}
dict for {key spans} $rails {
  lassign $key y net_name
  set y4 [nearest $m4_tracks $y]
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$merged ne "" && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span low high
    foreach x [columns $net_name [expr {$low + $end_margin}] [expr {$high - $end_margin}]] {
      stack $swires($net_name) $x $y4 [strap_center $net_name $y] $y
      incr count($net_name)
    }
  }
}

# macro supply pins on M4, every pin at every column of its net. The narrow
# register files and table macros get four times as many columns, because two
# stacks a pin left them 4% below the supply.
set narrow_width [expr {round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pitch [expr {[$box dx] < $narrow_width ? $column_pitch / 4 : 0}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "pdn: [$inst getName] is placed $orient"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    switch [$mterm getSigType] {
      POWER { set net_name VDD }
      GROUND { set net_name VSS }
      default { continue }
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        if {$orient eq "R0"} {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        } else {
          set x0 [expr {[$box xMax] - [$shape xMax]}]
          set x1 [expr {[$box xMax] - [$shape xMin]}]
        }
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
        set y4 [nearest $m4_tracks [expr {($y0 + $y1) / 2}]]
        if {$y4 - $half_width(M4) < $y0 || $y4 + $half_width(M4) > $y1} {
          continue
        }
        foreach x [columns $net_name [expr {$x0 + $macro_margin}] [expr {$x1 - $macro_margin}] $pitch] {
          stack $swires($net_name) $x $y4 [strap_center $net_name $y4]
          incr count($net_name)
        }
      }
    }
  }
}
puts "pdn: via stacks VDD $count(VDD), VSS $count(VSS)"
