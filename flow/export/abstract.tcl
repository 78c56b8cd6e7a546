read_db $::env(DB_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set view_dir $::env(VIEW_DIR)
set top [$block getName]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# side of the die edge that a pin shape touches
proc pin_side {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 9} {
    lappend routing_layers $layer
  }
}

# pins
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
  } else {
    lappend signal_pins $bterm
  }
}
set signal_pins [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal_pins]

# pin order along each edge, south to north or west to east
set order {}
foreach bterm $signal_pins {
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "abstract: [$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set side [pin_side $box]
  if {$side in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend order [list $side $position [$bterm getName] [[$box getTechLayer] getName]]
}
set order [lsort -command {apply {{a b} {
  set rank {west 0 east 1 south 2 north 3 inside 4}
  set by_side [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
  if {$by_side != 0} { return $by_side }
  expr {[lindex $a 1] - [lindex $b 1]}
}}} $order]

set channel [open $view_dir/${top}_pins.txt w]
puts $channel "# pin side layer position_um, along each edge from south to north or west to east"
foreach entry $order {
  lassign $entry side position name layer_name
  puts $channel [format "%-20s %-5s %s %9s" $name $side $layer_name [um $position]]
}
close $channel

# Obstructions cover every routing layer up to M9 except where the chip may
# route: the keep-out and the reserved M6 and M7 tracks, which the block holds
# as routing obstructions of its own. Each opening is that obstruction grown
# by the layer's spacing, because the router kept the block's metal at least
# that far from it. Pins are cleared by the same spacing so that they stay
# reachable.
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
if {![dict exists $obstructions M9] || [llength [dict get $obstructions M9]] != 1} {
  error "abstract: expected the keep-out as the only M9 obstruction"
}
set keepout [lindex [dict get $obstructions M9] 0]

set pin_boxes [dict create]
foreach bterm [concat $signal_pins $supply_pins] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] $box
    }
  }
}

set obs_text {}
foreach layer $routing_layers {
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set open_boxes [concat \
    [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] \
    [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]]
  set holes [lmap box $open_boxes {
    odb::newSetFromRect \
      [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
  }]
  set covered [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[llength $holes] > 0} {
    set covered [odb::subtractSet $covered [odb::orSets $holes]]
  }
  set rects [odb::getRectangles $covered]
  lappend obs_text "    LAYER $name ;"
  foreach rect $rects {
    lappend obs_text "      RECT [rect_text $rect] ;"
  }
  puts "abstract: $name [llength $rects] obstruction rectangles, [llength $open_boxes] openings and pins"
}

# abstract
set channel [open $view_dir/$top.lef w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $channel "MACRO $top"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $top 0 0 ;"
puts $channel "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach bterm [concat $signal_pins $supply_pins] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND CLOCK}} {
    set use SIGNAL
  }
  puts $channel "  PIN [$bterm getName]"
  puts $channel "    DIRECTION [$bterm getIoType] ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "      LAYER [[$box getTechLayer] getName] ;"
      puts $channel "        RECT [rect_text $box] ;"
    }
  }
  puts $channel "    END"
  puts $channel "  END [$bterm getName]"
}
puts $channel "  OBS"
puts $channel [join $obs_text "\n"]
puts $channel "  END"
puts $channel "END $top\n"
puts $channel "END LIBRARY"
close $channel
puts "abstract: [llength $signal_pins] signal and [llength $supply_pins] supply pins, keep-out [rect_text $keepout]"

# the final netlist, without the cells that carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$top.v
