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

# the base net where a point's value starts, and the cell on it
proc point_net {entry} {
  set block [ord::get_db_block]
  set kind [lindex $entry 0]
  switch $kind {
    qn {
      set inst [find_inst [lindex $entry 1]]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "[lindex $entry 1] has no QN net"
      }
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
    }
    d {
      set inst [find_inst [lindex $entry 1]]
      set net [[$inst findITerm D] getNet]
    }
    default {
      fail "unknown point kind $kind"
    }
  }
  list $net $inst
}

