source [file dirname [file normalize [info script]]]/padding.tcl

# Macro clocks are taken off before the tree is built, because the tree
# builder would give them a tree of their own, clocked well ahead of the flops
# that feed them. They go back onto the register tree once it is built. A
# macro clock pin behind its own clock gate stays on the gate, and the gate's
# clock pin is taken off in its place.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      [$iterm getNet] setSigType CLOCK
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
      $gate_clock disconnect
    } else {
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName] {}]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clocks detached, [llength [lsearch -all -inline -not -index 3 $::macro_clock_pins {}]] of them behind their own gates"
