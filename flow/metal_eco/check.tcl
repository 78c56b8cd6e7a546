# Rule check of a route pass on the spliced layout, where the held nets are
# regular nets again: the detailed router checks its new wires against the
# held nets' shapes, which hold.tcl makes special, but not for corner
# spacing. The check runs in a box around the changed nets' pins, and its
# report, in the router's format, names the nets that the next pass frees.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set xs {}
set ys {}
set channel [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 923 "metal ECO check: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
close $channel
if {![llength $xs]} {
  utl::error FLW 924 "metal ECO check: the changed nets have no pins"
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set box [list \
  [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
if {[$block getGCellGrid] eq "NULL"} {
  utl::error FLW 925 "metal ECO check: the layout has no GCell grid"
}
drt::check_drc -box $box -output_file $::env(DRC_OUT) -marker_name metal_eco
puts "metal ECO check: [[$block findMarkerCategory metal_eco] getMarkerCount] violations in the box [join $box { }]"
