# Holds a placed layout to the floorplan and scan plan.
# Run: CHECK_DB=layout.odb|layout.def openroad -exit -no_init scripts/check_floorplan.tcl
# A missing input or an item that cannot be evaluated counts as a failure.

set project [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set utilization_limit 0.70

proc report {item passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item 0 "not evaluated: $message"
  }
}

proc finish {} {
  global failures
  puts [expr {$failures == 0 ? "check_floorplan: all items pass" : "check_floorplan: $failures failing items"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}

# inputs
set settings [dict create]
check inputs {
  set channel [open $project/flow/floorplan/outline.mk]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $channel
  foreach name {DIE_AREA CORE_AREA KEEPOUT_AREA} {
    if {![dict exists $settings $name] || [llength [dict get $settings $name]] != 4} {
      error "outline.mk has no $name"
    }
  }
  if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    error "CHECK_DB is not a readable layout"
  }
  if {[file extension $::env(CHECK_DB)] eq ".odb"} {
    read_db $::env(CHECK_DB)
  } else {
    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [glob $platform/lef/asap7sc7p5t_DFF*.lef $platform/lef/asap7sc7p5t_DFH*.lef] {
      read_lef $lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64} {
      read_lef $platform/lef/$macro.lef
    }
    read_def $::env(CHECK_DB)
  }
  report inputs 1 "[file tail $::env(CHECK_DB)], outline.mk"
}
if {$failures > 0} {
  finish
}

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
lassign [lmap value [dict get $settings KEEPOUT_AREA] {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc overlaps_keepout {box} {
  global keepout_x0 keepout_y0 keepout_x1 keepout_y1
  expr {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 && [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1}
}

# outline
check outline {
  set die_list [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
  set core_list [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $value}]
  set matches 1
  foreach actual [concat $die_list $core_list] expected [concat [dict get $settings DIE_AREA] [dict get $settings CORE_AREA]] {
    if {abs($actual - $expected) > 0.0005} {
      set matches 0
    }
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report outline [expr {$matches && abs($ratio - 1.5) < 0.005}] \
    "die [um [$die dx]] x [um [$die dy]] (ratio [format %.4f $ratio]), core $core_list"
}

# utilization
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set keepout_core [expr {double(max(0, [$core xMax] - $keepout_x0)) * max(0, [$core yMax] - $keepout_y0) / $dbu / $dbu}]
  set usable [expr {$core_area - $keepout_core}]
  set used [expr {$cell_area + $macro_area}]
  report utilization [expr {$used / $usable <= $utilization_limit}] [format \
    "%.1f%% of the core less the keep-out, %.1f%% of the whole core (cells %.0f um2, macros %.0f um2, limit %.0f%%)" \
    [expr {100 * $used / $usable}] [expr {100 * $used / $core_area}] $cell_area $macro_area [expr {100 * $utilization_limit}]]
}

# keep-out
check keepout {
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps_keepout [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps_keepout $box]} {
          lappend inside "pin [$bterm getName]"
        }
      }
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
        [$box xMax] >= min($keepout_x1, [$core xMax]) && [$box yMax] >= min($keepout_y1, [$core yMax])} {
      set covered 1
    }
  }
  report keepout [expr {$inside eq "" && $covered}] \
    "box [dict get $settings KEEPOUT_AREA], hard blockage [expr {$covered ? "present" : "missing"}], [llength $inside] objects inside [lrange $inside 0 4]"
}

# pins
proc pin_edge {name} {
  switch -regexp -- $name {
    {^fab_} { return west }
    {^(mc_|clk_core$|rst_core_n$)} { return east }
    {^(reg_|clk_reg$|rst_reg_n$|scan_|test_mode$)} { return south }
  }
  return ""
}
check pins {
  set wrong {}
  set unplaced {}
  set reserved_hits {}
  set order_breaks {}
  set count 0
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set reserved($layer_name) {}
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
      lappend reserved($layer_name) [lindex $tracks $index]
    }
  }
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set edge [pin_edge $name]
    set bpins [$bterm getBPins]
    if {$edge eq ""} {
      lappend wrong "$name (no interface)"
      continue
    }
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer_name [[$box getTechLayer] getName]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $center_y; set track $center_y }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $center_y; set track $center_y }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $center_x; set track $center_x }
    }
    if {!$on_edge} {
      lappend wrong "$name ($layer_name at [um $center_x] [um $center_y])"
    }
    if {$layer_name in {M6 M7} && $track in $reserved($layer_name)} {
      lappend reserved_hits $name
    }
    if {$name in {clk_core rst_core_n} && ($center_y > $keepout_y0 || $center_y < $keepout_y0 - round(10 * $dbu))} {
      lappend wrong "$name not within 10 um below the keep-out"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $position]
    }
  }
  dict for {base bits} $buses {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit position
      if {$previous ne "" && $position <= $previous} {
        lappend order_breaks $base
        break
      }
      set previous $position
    }
  }
  report pins [expr {$wrong eq "" && $unplaced eq "" && $reserved_hits eq "" && $order_breaks eq ""}] \
    "$count ports, [llength $unplaced] unplaced, [llength $wrong] off their edge [lrange $wrong 0 3], [llength $reserved_hits] on reserved tracks, buses out of order: $order_breaks"
}

# macros
check macros {
  set problems {}
  set paired {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr count
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[$master getName] in {fakeram_256x128 fakeram7_256x34}} {
      if {$orient in {R0 MY}} {
        set box [$inst getBBox]
        lappend paired [list [$box xMin] [$box yMin] [$box xMax] $orient [$inst getName]]
      } else {
        lappend problems "[$inst getName] $orient"
      }
    } elseif {$orient ne "R0"} {
      lappend problems "[$inst getName] $orient, not R0"
    }
  }
  # A mirrored SRAM or table macro must face an unmirrored one east of it
  # across a channel of 12 um at most. Either one turned the other way has
  # its pins away from the channel and is named, not just counted.
  set faced {}
  foreach west $paired {
    lassign $west west_x0 west_y west_x1 west_orient west_name
    if {$west_orient ne "MY"} {
      continue
    }
    foreach east $paired {
      lassign $east east_x0 east_y east_x1 east_orient east_name
      if {$east_orient eq "R0" && $east_y == $west_y && $east_x0 > $west_x1 && $east_x0 - $west_x1 <= round(12 * $dbu)} {
        lappend faced $west_name $east_name
        break
      }
    }
  }
  foreach macro $paired {
    lassign $macro x0 y x1 orient name
    if {$name ni $faced} {
      lappend problems "$name $orient at [um $x0] [um $y] faces no partner"
    }
  }
  if {$count != 35} {
    lappend problems "$count macros, the plan has 35"
  }
  report macros [expr {$problems eq ""}] "$count macros, [expr {[llength $faced] / 2}] facing pairs [join [lrange $problems 0 4] {, }]"
}

# scan chains
# Each chain is walked back from its scan_out through buffers, inverters and
# the SI pin of every flop to its own scan_in, so a cut or a crossed chain is
# found where it happens and not only at the ports.
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

check scan {
  set chain_file [expr {[info exists ::env(CHECK_SCAN_CHAINS)] ? $::env(CHECK_SCAN_CHAINS) : "$project/build/flow/db/scan_chains.txt"}]
  set planned [dict create]
  if {[file readable $chain_file]} {
    set channel [open $chain_file]
    foreach line [lrange [split [read $channel] "\n"] 1 end] {
      if {[llength $line] >= 3} {
        dict incr planned [lindex $line 0]
      }
    }
    close $channel
  }
  set broken {}
  set flops_total 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in_name "scan_in\[$chain\]"
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$block findBTerm $scan_in_name] eq "NULL" || $scan_out eq "NULL"} {
      lappend broken "chain $chain has no port"
      continue
    }
    set net [$scan_out getNet]
    set last "scan_out\[$chain\]"
    set flops 0
    set steps 0
    set fault ""
    while {$fault eq ""} {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        set fault "open at $last"
        break
      }
      lassign $driver kind object
      if {$kind eq "port"} {
        if {$object ne $scan_in_name} {
          set fault "reaches port $object"
        }
        break
      }
      set inst [$object getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set scan_pin [$inst findITerm SI]
        if {$scan_pin eq "NULL"} {
          set fault "reaches [$inst getName], which has no SI"
          break
        }
        incr flops
        set last "[$inst getName]/SI"
        set net [$scan_pin getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
          }
        }
        set last "[$inst getName]/[[$input getMTerm] getName]"
        set net [$input getNet]
      } else {
        set fault "reaches [$inst getName] ([$master getName]) from $last"
      }
      if {[incr steps] > 200000} {
        set fault "does not end, $flops flops from scan_out"
      }
    }
    incr flops_total $flops
    if {$fault eq "" && [dict exists $planned $chain] && [dict get $planned $chain] != $flops} {
      set fault "$flops flops, the chain file has [dict get $planned $chain]"
    }
    if {$fault ne ""} {
      lappend broken "chain $chain $fault"
    }
  }
  set compared [expr {[dict size $planned] > 0 ? "lengths compared with [file tail $chain_file]" : "no chain file, lengths not compared"}]
  report scan [expr {$broken eq ""}] "16 chains, $flops_total flops, $compared, [llength $broken] broken [join [lrange $broken 0 3] {, }]"
}

# routing layers
check layers {
  set top_signal [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]
  set top_level [[$tech findLayer $top_signal] getRoutingLevel]
  set problems {}
  if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
    lappend problems "signals up to $top_signal"
  }
  # A via stack whose M8 strap is left out beside the keep-out jogs on M7 to
  # the next strap of its net, up to 1.3 um; a strap is far longer.
  set strap_limit [expr {round(2.0 * $dbu)}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer_name [[$box getTechLayer] getName]
          if {$layer_name in {M3 M4 M5 M6 M7} && max([$box getDX], [$box getDY]) > $strap_limit} {
            lappend problems "[$net getName] strap on $layer_name"
            break
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
              lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
          }
        }
      }
    } else {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
              lappend problems "[$net getName] routed above M7"
            }
          }
        }
      }
    }
    if {[llength $problems] > 10} {
      break
    }
  }
  report layers [expr {$problems eq ""}] "signals M1 to $top_signal, supply straps M1, M2, M8, M9 and pins on M9 [lrange $problems 0 4]"
}

finish
