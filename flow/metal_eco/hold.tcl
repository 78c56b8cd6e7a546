# Holds every net of the patched layout but those to be routed: each held net
# becomes special, its wires and vias turned into fixed shapes, so that the
# router of flow/metal_eco/route.tcl moves none of them. The changed nets are
# routed; the nets of FREE_NETS, which a violation of an earlier pass named,
# may make way for them as long as all their wires lie within the change's
# layers.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set channel [open $path]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $channel
  }
  return $names
}
set changed [read_names $::env(CHANGED_NETS)]
set free [read_names $::env(FREE_NETS)]

set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

set held 0
set shapes 0
set freed {}
# the router lost a pin of freed nets that run to an SRAM's pins (DRT-0206,
# a pin not reached), so only signal nets of up to eight pins, all on
# standard cells, are freed
set free_pins 8
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $free $name] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $free_pins
      && ![llength [lsearch -all -not [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] isCore }] 1]]} {
    set high 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[shape_level $shape] > $top_level} {
        set high 1
        break
      }
    }
    if {!$high} {
      dict set freed $name 1
      continue
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

set channel [open $::env(ROUTE_NETS_OUT) w]
puts $channel [join [lsort [concat [dict keys $changed] [dict keys $freed]]] "\n"]
close $channel
puts "metal ECO hold: $held nets held as $shapes fixed shapes, [dict size $changed] changed nets and [dict size $freed] nets that make way to route"
write_def $::env(DEF_OUT)
