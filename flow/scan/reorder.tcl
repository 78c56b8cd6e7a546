# The chains are stitched by location before the tree exists, so neighbours
# in a chain often sit on different leaves and their SI pins need hold
# buffers. Once the tree is built, the chains are stitched again leaf by
# leaf, so that the flops of one leaf net follow each other. Ports, clocks
# and the number of chains stay as the placement stitch left them.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
# The placement stitch's file stays as it is, since the tree stage reads it
# again whenever it is run anew. The new order goes to the saved copy, which
# the checks read.
set order_file [file join $::env(WORK_HOME) db scan_chains.txt]
set ::scan_first_stages {*.meta$* *.stage1$*}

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

# The net above any hold buffers that the placement repair put in front of
# a pin.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The buffer that drives an output port, past hold buffers in front of it.
proc port_driver {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]]} {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 911 "scan reorder: $name is not driven through a port buffer"
}

# whether a net is fed from the named input port through buffers and
# inverters alone
proc from_port {net name} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# chains as the placement stitch wrote them
set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [plain_name $inst] $inst
  }
}
set channel [open $chain_file]
gets $channel
set chains {}
while {[gets $channel line] >= 0} {
  lassign $line chain position name clock
  if {![dict exists $flops_by_name $name]} {
    utl::error FLW 912 "scan reorder: $name of chain $chain is not in the design"
  }
  dict lappend chains $chain [dict get $flops_by_name $name]
  dict set chain_clock $chain $clock
}
close $channel

# Whole leaves go to the chains. The clk_core leaves are cut west to east
# into strips of about equal length, matched to the scan ports in the same
# order as the placement stitch. Each strip runs north along its west half
# and south along its east half, leaf by leaf.
proc leaf_groups {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $members]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return [lsort -real -index 0 $groups]
}

proc strip_order {groups} {
  set half [expr {[llength $groups] / 2}]
  set order {}
  foreach part [list [lrange $groups 0 [expr {$half - 1}]] [lrange $groups $half end]] direction {increasing decreasing} {
    foreach group [lsort -real -$direction -index 1 $part] {
      set members [lmap flop [lindex $group 2] { list $flop [lindex [$flop getLocation] 1] }]
      lappend order {*}[lmap entry [lsort -integer -$direction -index 1 $members] { lindex $entry 0 }]
    }
  }
  return $order
}

set core_flops {}
set core_chains {}
dict for {chain flops} $chains {
  if {[dict get $chain_clock $chain] eq "clk_core"} {
    lappend core_flops {*}$flops
    lappend core_chains [list $chain [lindex [port_center "scan_in\[$chain\]"] 0]]
  }
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] { lindex $entry 0 }]
set groups [leaf_groups $core_flops]
set total [llength $core_flops]
set ordered {}
set strip {}
set taken 0
set index 0
foreach group $groups {
  set size [llength [lindex $group 2]]
  set goal [expr {($index + 1) * $total / [llength $core_chains]}]
  if {[llength $strip] && $index < [llength $core_chains] - 1 && abs($taken + $size - $goal) > abs($taken - $goal)} {
    dict set ordered [lindex $core_chains $index] [list [llength $strip] [strip_order $strip]]
    set strip {}
    incr index
  }
  lappend strip $group
  incr taken $size
}
dict set ordered [lindex $core_chains $index] [list [llength $strip] [strip_order $strip]]
dict for {chain flops} $chains {
  if {[dict get $chain_clock $chain] ne "clk_core"} {
    set strip [leaf_groups $flops]
    dict set ordered $chain [list [llength $strip] [strip_order $strip]]
  }
}

# no chain may end on the first stage of a synchronizer
dict for {chain entry} $ordered {
  lassign $entry leaf_count order
  set last [expr {[llength $order] - 1}]
  set other $last
  while {$other > 0 && [is_first_stage [lindex $order $other]]} {
    incr other -1
  }
  if {$other != $last} {
    set end_flop [lindex $order $last]
    lset order $last [lindex $order $other]
    lset order $other $end_flop
    dict set ordered $chain [list $leaf_count $order]
  }
}

# restitch
set channel [open $order_file w]
puts $channel "chain position instance clock inversions"
dict for {chain flops} $chains {
  dict set heads $chain [source_net [[[lindex $flops 0] findITerm SI] getNet]]
  if {![from_port [dict get $heads $chain] "scan_in\[$chain\]"]} {
    utl::error FLW 913 "scan reorder: chain $chain of $chain_file does not start at scan_in\[$chain\]"
  }
  dict set tails $chain [port_driver "scan_out\[$chain\]"]
}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $ordered] {
  lassign $entry leaf_count order
  set previous [dict get $heads $chain]
  set port_buffer [dict get $tails $chain]
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr position
    puts $channel "$chain $position [plain_name $flop] [dict get $chain_clock $chain] $position"
  }
  set port_input [$port_buffer findITerm A]
  $port_input disconnect
  $port_input connect $previous
  puts "scan reorder: chain $chain holds [llength $order] flops on $leaf_count leaves"
}
close $channel

# Hold buffers that fed the old order now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
puts "scan reorder: $removed hold buffers of the old order removed"

