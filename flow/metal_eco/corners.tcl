# Extends a routed net's wire end past the corner of a held shape wherever the
# rule check of the spliced layout (check.tcl) reports corner spacing between
# the two, so that the corner pair becomes a parallel run at minimum spacing.
# Each new segment is written as "net layer x1 y1 x2 y2" (DEF units, centre
# line of a default-width wire) for flow/metal_eco/extend.py to add to the
# spliced DEF. Where the routed net's end cannot be extended, the held net's
# end is tried: that adds metal to a held wire and changes none of its
# connections.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# names are compared without the DEF escapes of bus brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

set routed {}
set channel [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name ne ""} {
    dict set routed [plain $name] 1
  }
}
close $channel

# violations
set violations {}
set channel [open $::env(DRC_REPORT)]
set number 0
set pending {}
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    if {[llength $pending]} {
      utl::error FLW 931 "metal ECO corners: violation before line $number of $::env(DRC_REPORT) has no bbox line"
    }
    set pending [list [string trim $type]]
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources] && [llength $pending] == 1} {
    lappend pending $sources
  } elseif {[regexp {^\s+bbox = \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)\s*-\s*\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\) on Layer (\S+)$} \
               $line -> x1 y1 x2 y2 layer_name] && [llength $pending] == 2} {
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    lappend violations [concat $pending [list $layer_name $box]]
    set pending {}
  } else {
    utl::error FLW 932 "metal ECO corners: line $number of $::env(DRC_REPORT) is not understood: $line"
  }
}
close $channel
if {[llength $pending]} {
  utl::error FLW 933 "metal ECO corners: the last violation of $::env(DRC_REPORT) has no bbox line"
}
if {![llength $violations]} {
  utl::error FLW 934 "metal ECO corners: $::env(DRC_REPORT) holds no violations"
}

# corner markers between a routed and another net
set markers {}
set other_types 0
set other_corners 0
foreach violation $violations {
  lassign $violation type sources layer_name box
  if {$type ne "Corner Spacing"} {
    incr other_types
    continue
  }
  set layer [$tech findLayer $layer_name]
  set nets [lsort -unique [lmap source $sources { expr {[string match net:* $source] ? [plain [string range $source 4 end]] : "-"} }]]
  set mine [lmap net $nets { expr {[dict exists $routed $net] ? $net : [continue]} }]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || "-" in $nets || [llength $nets] != 2 || [llength $mine] != 1} {
    incr other_corners
    continue
  }
  set held [lindex [lsearch -all -inline -not -exact $nets [lindex $mine 0]] 0]
  lappend markers [dict create net [lindex $mine 0] held $held layer $layer_name box $box]
}

# layer rules
set corner_spacing {}
foreach lef $::env(LEF_FILES) {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set name ""
  foreach line [split $text "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set property 0
    } elseif {$name ne "" && [regexp "^END\\s+$name\\s*\$" $line]} {
      set name ""
    } elseif {$name ne ""} {
      if {[string match *LEF58_CORNERSPACING* $line]} {
        set property 1
      }
      if {$property} {
        foreach {-> value} [regexp -all -inline {SPACING\s+([0-9.]+)} $line] {
          set value [expr {round($value * $dbu)}]
          if {![dict exists $corner_spacing $name] || [dict get $corner_spacing $name] < $value} {
            dict set corner_spacing $name $value
          }
        }
        if {[regexp {"\s*;} $line]} {
          set property 0
        }
      }
    }
  }
}
set rules {}
foreach layer_name [lsort -unique [lmap marker $markers { dict get $marker layer }]] {
  set layer [$tech findLayer $layer_name]
  if {![dict exists $corner_spacing $layer_name]} {
    utl::error FLW 935 "metal ECO corners: no corner spacing rule of layer $layer_name in the LEF files"
  }
  set eol_space 0
  set eol_within 0
  set end_to_end 0
  foreach rule [$layer getTechLayerSpacingEolRules] {
    set eol_space [expr {max($eol_space, [$rule getEolSpace])}]
    set eol_within [expr {max($eol_within, [$rule getEolWithin])}]
    set end_to_end [expr {max($end_to_end, [$rule getEndToEndSpace])}]
  }
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set end_to_end [expr {max($end_to_end, [$rule getForwardExt])}]
    set eol_within [expr {max($eol_within, [$rule getSideExt])}]
  }
  dict set rules $layer_name [dict create \
    vertical [expr {[$layer getDirection] eq "VERTICAL"}] width [$layer getWidth] spacing [$layer getSpacing] \
    eol_space $eol_space eol_within $eol_within end_to_end [expr {max($end_to_end, $eol_space)}] \
    corner [dict get $corner_spacing $layer_name]]
}

# shapes near the markers
set reach 400
set windows {}
foreach marker $markers {
  lassign [dict get $marker box] x1 y1 x2 y2
  lappend windows [list [dict get $marker layer] [expr {min($x1, $x2) - $reach}] [expr {min($y1, $y2) - $reach}] \
                     [expr {max($x1, $x2) + $reach}] [expr {max($y1, $y2) + $reach}]]
}
set near_layers [lsort -unique [lmap window $windows { lindex $window 0 }]]

# windows are looked up in a grid of 1 um cells
set cell 1000
set grid {}
foreach window $windows {
  lassign $window name wxlo wylo wxhi wyhi
  for {set cx [expr {$wxlo / $cell}]} {$cx <= $wxhi / $cell} {incr cx} {
    for {set cy [expr {$wylo / $cell}]} {$cy <= $wyhi / $cell} {incr cy} {
      dict lappend grid "$cx $cy" $window
    }
  }
}
proc near_windows {xlo ylo xhi yhi} {
  global windows grid cell
  set cxlo [expr {$xlo / $cell}]
  set cxhi [expr {$xhi / $cell}]
  set cylo [expr {$ylo / $cell}]
  set cyhi [expr {$yhi / $cell}]
  if {($cxhi - $cxlo + 1) * ($cyhi - $cylo + 1) > 16} {
    set candidates $windows
  } else {
    set candidates {}
    for {set cx $cxlo} {$cx <= $cxhi} {incr cx} {
      for {set cy $cylo} {$cy <= $cyhi} {incr cy} {
        if {[dict exists $grid "$cx $cy"]} {
          lappend candidates {*}[dict get $grid "$cx $cy"]
        }
      }
    }
  }
  set near {}
  foreach window $candidates {
    lassign $window name wxlo wylo wxhi wyhi
    if {$xlo <= $wxhi && $xhi >= $wxlo && $ylo <= $wyhi && $yhi >= $wylo} {
      lappend near $name
    }
  }
  return $near
}
set shapes {}
proc collect {owner layer_name xlo ylo xhi yhi} {
  global shapes near_layers
  if {$layer_name in $near_layers && $layer_name in [near_windows $xlo $ylo $xhi $yhi]} {
    lappend shapes [list $owner $layer_name $xlo $ylo $xhi $yhi]
  }
}

set decoder [odb::dbWireDecoder]
set wire_rects 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set owner [plain [$net getName]]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        if {[$rule getLayer] eq $layer} {
          set width [$rule getWidth]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        }
        if {[llength $previous]} {
          lassign $previous px py pextension
          set half [expr {$width / 2}]
          if {$px == $x} {
            set low [expr {$py < $y ? $py - $pextension : $y - $extension}]
            set high [expr {$py < $y ? $y + $extension : $py + $pextension}]
            collect $owner [$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high
          } elseif {$py == $y} {
            set low [expr {$px < $x ? $px - $pextension : $x - $extension}]
            set high [expr {$px < $x ? $x + $extension : $px + $pextension}]
            collect $owner [$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]
          } else {
            utl::error FLW 936 "metal ECO corners: net $owner has a diagonal segment at ($x $y)"
          }
        }
        set previous [list $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $previous x y
        foreach via_box [$via getBoxes] {
          collect $owner [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
        }
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        incr wire_rects
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        utl::error FLW 937 "metal ECO corners: net $owner has a wire branch or short, which is not read"
      }
  }
}

# The database's Tcl interface does not return the patches of RECT
# statements, so they are read from the NETS section of the DEF text and
# counted against the database.
set def_rects 0
set channel [open $::env(DEF_IN)]
set inside 0
set owner ""
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp {^NETS\s+\d+\s*;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> owner
  if {[string first RECT $line] < 0} {
    continue
  }
  if {![regexp {(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
          $line -> layer_name x y xlo ylo xhi yhi]} {
    utl::error FLW 938 "metal ECO corners: a RECT of net $owner in $::env(DEF_IN) is not understood: $line"
  }
  incr def_rects
  collect [plain $owner] $layer_name [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
}
close $channel
if {$def_rects != $wire_rects} {
  utl::error FLW 939 "metal ECO corners: $def_rects RECT statements in the DEF text but $wire_rects in the database"
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set owner [plain [$net getName]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        foreach via_box [$via getBoxes] {
          collect $owner [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
        }
      } else {
        collect $owner [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# pins and obstructions of the cells near the markers
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  if {![llength [near_windows $x0 $y0 [$bbox xMax] [$bbox yMax]]]} {
    continue
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 940 "metal ECO corners: cell [$inst getName] near a marker has orientation $orient, which is not read"
  }
  set mirror_x [expr {$orient in {MY R180}}]
  set mirror_y [expr {$orient in {MX R180}}]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    set xlo [expr {$mirror_x ? $x0 + [$master getWidth] - [$box xMax] : $x0 + [$box xMin]}]
    set xhi [expr {$mirror_x ? $x0 + [$master getWidth] - [$box xMin] : $x0 + [$box xMax]}]
    set ylo [expr {$mirror_y ? $y0 + [$master getHeight] - [$box yMax] : $y0 + [$box yMin]}]
    set yhi [expr {$mirror_y ? $y0 + [$master getHeight] - [$box yMin] : $y0 + [$box yMax]}]
    collect "inst:[$inst getName]" [[$box getTechLayer] getName] $xlo $ylo $xhi $yhi
  }
}

# geometry along the layer's direction: u runs along the wire, v across it
proc along {vertical xlo ylo xhi yhi} {
  return [expr {$vertical ? [list $ylo $yhi $xlo $xhi] : [list $xlo $xhi $ylo $yhi]}]
}

proc inside {point2 rect} {
  lassign $point2 x y
  lassign $rect xlo ylo xhi yhi
  return [expr {2 * $xlo < $x && $x < 2 * $xhi && 2 * $ylo < $y && $y < 2 * $yhi}]
}

# The rule check reports corner spacing where two convex corners lie closer
# than the rule in both directions at once, whatever their diagonal distance
# (on M3, 18 nm across and 18 nm along against 20 nm), and so is the rule
# modelled here. The first overlap that clears every neighbour is taken. 18 nm gives a run
# of one wire width, the smaller ones fit a short gap ahead, the larger ones
# reach past a corner just beyond. The last ones, down to 4 nm, are for a
# wire end that has another net's line end on its own track 35 to 40 nm away
# (end-to-end spacing 31 nm).
set overlaps [lmap length {18 14 10 24 30 36 8 6 4} { expr {round($length * $dbu / 1000.0)} }]

# The sign-off deck asks for a parallel run of at least 44 nm between wires
# on adjacent tracks of M4 to M7 (rules M4.S.5 to M7.S.5), so a shorter
# overlap there only trades one violation for another.
set minimum_run [dict map {name length} {M4 44 M5 44 M6 44 M7 44} { expr {round($length * $dbu / 1000.0)} }]
# Looks for a line end of net on the marker's corner that can be extended
# into a parallel run with the other net; returns the chosen extension, or an
# empty list and the reason why none serves.
proc extension {net layer_name box} {
  global shapes added rules overlaps minimum_run
  set rule [dict get $rules $layer_name]
  set vertical [dict get $rule vertical]
  lassign $box mx1 my1 mx2 my2
  set own {}
  set others {}
  set others_by_owner {}
  foreach shape [concat $shapes $added] {
    lassign $shape owner name xlo ylo xhi yhi
    if {$name ne $layer_name} {
      continue
    }
    if {$owner eq $net} {
      lappend own [list $xlo $ylo $xhi $yhi]
    } else {
      lappend others [list $owner $xlo $ylo $xhi $yhi]
      dict lappend others_by_owner $owner [list $xlo $ylo $xhi $yhi]
    }
  }

  # the routed net's convex corner on the marker
  set found {}
  foreach rect $own {
    lassign $rect xlo ylo xhi yhi
    foreach {x sx} [list $xlo -1 $xhi 1] {
      foreach {y sy} [list $ylo -1 $yhi 1] {
        if {($x != $mx1 && $x != $mx2) || ($y != $my1 && $y != $my2)} {
          continue
        }
        set qx [expr {$x == $mx1 ? $mx2 : $mx1}]
        set qy [expr {$y == $my1 ? $my2 : $my1}]
        if {($qx - $x) * $sx < 0 || ($qy - $y) * $sy < 0 || ($qx == $x && $qy == $y)} {
          continue
        }
        set convex 1
        foreach point [list [list [expr {2 * $x + $sx}] [expr {2 * $y + $sy}]] \
                         [list [expr {2 * $x - $sx}] [expr {2 * $y + $sy}]] \
                         [list [expr {2 * $x + $sx}] [expr {2 * $y - $sy}]]] {
          foreach cover $own {
            if {[inside $point $cover]} {
              set convex 0
            }
          }
        }
        if {$convex} {
          lappend found [list $rect $x $y $sx $sy $qx $qy]
        }
      }
    }
  }
  if {![llength $found]} {
    return [list {} "no corner of $net meets the marker"]
  }

  set width [dict get $rule width]
  set half [expr {$width / 2}]
  set reason ""
  set chosen {}
  foreach candidate $found {
    lassign $candidate rect x y sx sy qx qy
    lassign [along $vertical {*}$rect] ulo uhi vlo vhi
    if {$vhi - $vlo != $width} {
      set reason "the shape at the corner is [expr {$vhi - $vlo}] wide"
      continue
    }
    set sign [expr {$vertical ? $sy : $sx}]
    set end [expr {$vertical ? $y : $x}]
    set target [expr {$vertical ? $qy : $qx}]
    set centre [expr {($vlo + $vhi) / 2}]

    # the new wire starts a width back, which must be the net's own metal
    set covered 1
    for {set step 1} {$step < 2 * $width} {incr step 2} {
      set u2 [expr {2 * $end - $sign * $step}]
      set point [expr {$vertical ? [list [expr {2 * $centre}] $u2] : [list $u2 [expr {2 * $centre}]]}]
      if {![llength [lmap cover $own { expr {[inside $point $cover] ? 1 : [continue]} }]]} {
        set covered 0
      }
    }
    if {!$covered} {
      set reason "the wire end is shorter than a width"
      continue
    }

    set tries $overlaps
    if {[dict exists $minimum_run $layer_name]} {
      set run [dict get $minimum_run $layer_name]
      set tries [list $run [expr {$run + 4}] [expr {$run + 12}] [expr {$run + 20}]]
    }
    foreach overlap $tries {
      set reach_end [expr {$target + $sign * $overlap}]
      set elo [expr {min($end, $reach_end)}]
      set ehi [expr {max($end, $reach_end)}]
      set blocked ""
      foreach other [concat $others [lmap rect $own { list $net {*}$rect }]] {
        lassign $other owner xlo ylo xhi yhi
        lassign [along $vertical $xlo $ylo $xhi $yhi] tulo tuhi tvlo tvhi
        set dv [expr {max(0, $tvlo - $vhi, $vlo - $tvhi)}]
        set du [expr {max(0, $tulo - $ehi, $elo - $tuhi)}]
        set near_edge [expr {$sign > 0 ? $tulo : $tuhi}]
        set ahead [expr {$sign * ($near_edge - $reach_end)}]
        if {$owner eq $net} {
          if {$ahead > 0 && $dv < [dict get $rule spacing] && $ahead < [dict get $rule end_to_end]} {
            set blocked "a gap to its own wire"
            break
          }
          continue
        }

        # an edge that continues the owner's metal is not a line end
        set middle [expr {$tvlo + $tvhi}]
        set behind [expr {2 * $near_edge - $sign}]
        set point [expr {$vertical ? [list $middle $behind] : [list $behind $middle]}]
        set end_of_line 1
        foreach cover [dict get $others_by_owner $owner] {
          if {[inside $point $cover]} {
            set end_of_line 0
            break
          }
        }

        if {$du == 0 && $dv == 0} {
          set blocked "short with $owner"
        } elseif {$du == 0 && $dv < [dict get $rule spacing]} {
          set blocked "spacing to $owner"
        } elseif {$end_of_line && $ahead >= 0 && $dv < [dict get $rule spacing] && $ahead < [dict get $rule end_to_end]} {
          set blocked "end of line to $owner"
        } elseif {$end_of_line && $ahead >= 0 && $dv < [dict get $rule eol_within]
                  && $ahead * $ahead + $dv * $dv < [dict get $rule eol_space] ** 2} {
          set blocked "end of line to $owner"
        } elseif {$end_of_line && $ahead > 0 && $dv > 0 && $ahead < [dict get $rule corner] && $dv < [dict get $rule corner]} {
          set blocked "corner to $owner"
        }
        if {$blocked ne ""} {
          break
        }
      }
      if {$blocked eq ""} {
        set chosen [list $centre [expr {$end - $sign * $half}] [expr {$reach_end - $sign * $half}] $elo $ehi $vlo $vhi $overlap]
        break
      }
      if {$overlap == [lindex $tries 0]} {
        set reason "blocked at every overlap ($tries nm), at $overlap by $blocked"
      }
    }
    if {[llength $chosen]} {
      break
    }
  }
  return [list $chosen $reason]
}

# Each marker's routed net is extended where it can be. Where it cannot, the
# other net's line end is tried, if that is a signal or clock net: extending
# a held wire adds metal to a net whose connections stay as they were.
set added {}
set segments {}
set left {}
set held_extended {}
foreach marker $markers {
  set layer_name [dict get $marker layer]
  set vertical [dict get [dict get $rules $layer_name] vertical]
  set net [dict get $marker net]
  set held [dict get $marker held]
  lassign [extension $net $layer_name [dict get $marker box]] chosen reason
  set against $held
  if {![llength $chosen]} {
    set other [$block findNet $held]
    if {$other eq "NULL"} {
      set other [$block findNet [string map {[ \\[ ] \\]} $held]]
    }
    if {$other ne "NULL" && ![$other isSpecial] && [$other getSigType] in {SIGNAL CLOCK}} {
      lassign [extension $held $layer_name [dict get $marker box]] chosen held_reason
      if {[llength $chosen]} {
        set against $net
        set net $held
        lappend held_extended $held
      } else {
        append reason "; the held net's end: $held_reason"
      }
    } else {
      append reason "; the held net is not a signal or clock net"
    }
  }
  if {![llength $chosen]} {
    lappend left [list $net $held $layer_name [dict get $marker box] $reason]
    puts "metal ECO corners: left $net against $held on $layer_name at [dict get $marker box]: $reason"
    continue
  }
  lassign $chosen centre from to elo ehi vlo vhi overlap
  if {$vertical} {
    lappend segments [list $net $layer_name $centre $from $centre $to]
    lappend added [list $net $layer_name $vlo $elo $vhi $ehi]
  } else {
    lappend segments [list $net $layer_name $from $centre $to $centre]
    lappend added [list $net $layer_name $elo $vlo $ehi $vhi]
  }
  puts "metal ECO corners: $net on $layer_name extended [expr {$ehi - $elo}] past its end to overlap $against by $overlap"
}

set channel [open $::env(SEGMENTS_OUT) w]
foreach segment $segments {
  puts $channel [join $segment " "]
}
close $channel
puts "metal ECO corners: [llength $violations] violations, [llength $markers] corner markers between a routed and a held net,\
  [llength $segments] extended ([llength $held_extended] of them at the held net's end), [llength $left] left;\
  $other_corners other corner markers and $other_types of other types ignored"
if {[llength $held_extended]} {
  puts "metal ECO corners: held nets extended: [join $held_extended { }]"
}
