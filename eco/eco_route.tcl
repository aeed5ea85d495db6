# ECO: routing of the changed nets

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

# Read the views and the connected database
# Liberty and constraints stay out, so that the router runs without timing and adds no cell.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Keep the changed nets on M2 to M5
# M6 and up keep release 1.3's wires exactly, and pins are reached from M2 through V1.
set eco_bottom_layer M2
set eco_top_layer M5
set eco_top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

# Via of a wire shape, from the technology or the design
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Routing level of a wire shape, the upper layer's for a via
proc shape_level {shape} {
  if {[$shape isVia]} {
    return [[[shape_via $shape] getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

# Shapes of a net's regular wire above a routing level, as one string
proc wire_signature {wire {above 0}} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set signature {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {$above && [shape_level $shape] <= $above} {
      continue
    }
    if {[$shape isVia]} {
      append signature [[shape_via $shape] getName]
    } else {
      append signature [[$shape getTechLayer] getName]
    }
    append signature " [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
  }
  return $signature
}

# Shapes of a net's special wires, as one string
proc special_signature {net} {
  set signature {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        append signature [$via getName]
      } else {
        append signature [[$box getTechLayer] getName]
      }
      append signature " [$box xMin] [$box yMin] [$box xMax] [$box yMax];"
    }
  }
  return $signature
}

# Read the touched nets
set input [open $::env(ECO_TOUCHED)]
set lines [lmap line [split [read $input] \n] {string trim $line}]
close $input
set touched [lsort -unique [lsearch -all -inline -not -exact $lines ""]]
if {![llength $touched]} {
  error "eco: $::env(ECO_TOUCHED) names no net"
}
set touched_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the database"
  }
  if {[$net isSpecial]} {
    error "eco: touched net $name is a supply net"
  }
  dict set touched_nets $name $net
}
puts "eco: [llength $touched] touched nets"

# Take the wires off the touched nets that lie within the ECO's layers
# A touched net with wire above them keeps its wire, and the router joins the new pins to it and
# trims what led to the lost ones. Rerouted on the ECO's layers, it would lose its upper wire.
set destroyed 0
set kept {}
set upper_signatures [dict create]
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set upper [wire_signature $wire $eco_top_level]
  if {$upper eq ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  } else {
    lappend kept $name
    dict set upper_signatures $name $upper
  }
}
puts "eco: wires taken off $destroyed of [llength $touched] touched nets"
if {[llength $kept]} {
  puts "eco: [llength $kept] touched nets keep their wires, which reach above $eco_top_layer: $kept"
}

# Record the supply wires
set supply_signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    dict set supply_signatures [$net getName] [special_signature $net]
  }
}

# Route a set of nets with every other net held as a special net
# The router moves regular wires of neighbours even when they are FIXED or dont_touch, and it
# routes nets that have no wire. Special nets are neither routed nor moved, so each held net
# becomes one, its wire shapes copied as special wires and its regular wire detached until routing
# is done. The global route drops every net's guides, and the router marks held nets with
# properties of its own, so guides and property names are recorded and set back after routing.
# The held nets' wires must come back unchanged, else the stage stops.
proc route_pass {label free layer_options} {
  global block eco_bottom_layer eco_top_layer signal_layers clock_layers
  set start [clock milliseconds]
  set held {}
  set held_guides {}
  set held_properties {}
  set signatures [dict create]
  set boxes 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    lappend held $net $wire
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend held_guides $net $guides
    lappend held_properties $net [lmap property [odb::dbProperty_getProperties $net] {$property getName}]
    $net setSpecial
    if {$wire eq "NULL"} {
      continue
    }
    dict set signatures [$net getName] [wire_signature $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [shape_via $shape]
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    $wire detach
  }
  puts "eco: $label: held [expr {[llength $held] / 2}] nets as special nets with $boxes shapes\
    in [expr {([clock milliseconds] - $start) / 1000.0}] s, [dict size $free] nets to route"

  # Route globally, and report the overflow
  set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
  utl::teeStringBegin
  set status [catch {global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose} message]
  set report [utl::teeStringEnd]
  if {$status} {
    error "eco: global route failed: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $report -> \
    overflow_horizontal overflow_vertical overflow]} {
    error "eco: no congestion total in the global route's report"
  }
  puts "eco: $label: global route overflow $overflow (horizontal $overflow_horizontal, vertical $overflow_vertical)"

  # Route in detail
  set start [clock milliseconds]
  if {![llength $layer_options]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  if {[catch {detailed_route -output_drc $::env(STAGE_OUTPUT).route_drc.rpt -verbose 1 {*}$layer_options} message]} {
    error "eco: detailed route failed: $message"
  }
  puts "eco: $label: detailed route in [expr {([clock milliseconds] - $start) / 1000.0}] s"

  # Give the held nets back their regular wires, guides and properties
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  set restored 0
  foreach {net guides} $held_guides {
    $net clearGuides
    foreach item $guides {
      lassign $item layer via_layer x1 y1 x2 y2 congested jumper terminal
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $terminal
      incr restored
    }
  }
  set removed 0
  foreach {net names} $held_properties {
    foreach property [odb::dbProperty_getProperties $net] {
      if {[$property getName] ni $names} {
        odb::dbProperty_destroy $property
        incr removed
      }
    }
  }
  puts "eco: $label: $restored guides of the held nets made again, $removed properties of the route removed"
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Check the held wires
  set moved {}
  foreach {net wire} $held {
    set name [$net getName]
    set before [expr {[dict exists $signatures $name] ? [dict get $signatures $name] : ""}]
    set after [expr {[$net getWire] eq "NULL" ? "" : [wire_signature [$net getWire]]}]
    if {$before ne $after} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "eco: $label: [llength $moved] held nets changed their wiring, first [lindex $moved 0]"
  }
  return [expr {[llength $held] / 2}]
}

# Route the nets that keep wires above M5 first, then the others on the ECO's layers alone
# The router trims a kept net's branches to the pins that it lost and joins its new pins, on the
# flow's layers, since it would route anew a net with wire above its top layer. A router run on
# the flow's layers also puts new wires on M6 and M7, so the other touched nets get a pass of
# their own on M2 to M5, after the kept nets have left the pins that they lost. A kept net whose
# upper wire the router changed all the same, because the lost pins hung on it, is routed anew
# with the others, and is listed as a net that changed M6 or M7.
set lost_upper {}
if {[llength $kept]} {
  set free [dict create]
  foreach name $kept {
    dict set free $name [dict get $touched_nets $name]
  }
  route_pass "nets with upper wires" $free {}
  foreach name $kept {
    set net [dict get $touched_nets $name]
    set after [expr {[$net getWire] eq "NULL" ? "" : [wire_signature [$net getWire] $eco_top_level]}]
    if {$after ne [dict get $upper_signatures $name]} {
      lappend lost_upper $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set kept [lmap name $kept {expr {$name in $lost_upper ? [continue] : $name}}]
  puts "eco: [llength $lost_upper] kept nets changed their wires above $eco_top_layer and are routed anew: $lost_upper"
}
set output [open $::env(STAGE_OUTPUT).upper w]
puts $output "# Touched nets whose wires above $eco_top_layer changed"
foreach name $lost_upper {
  puts $output $name
}
close $output
set free [dict create]
dict for {name net} $touched_nets {
  if {$name ni $kept} {
    dict set free $name $net
  }
}
set held_count [route_pass "rerouted nets" $free [list -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer]]

# Check that every supply wire is as it was
set moved {}
dict for {name signature} $supply_signatures {
  if {[special_signature [$block findNet $name]] ne $signature} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] supply nets changed their wiring, first [lindex $moved 0]"
}
puts "eco: held wiring unchanged on $held_count nets and [dict size $supply_signatures] supply nets"

# Check that the touched nets' wires above the ECO's layers are as they were, but for the listed
set high {}
dict for {name net} $touched_nets {
  if {$name in $lost_upper} {
    continue
  }
  set before [expr {[dict exists $upper_signatures $name] ? [dict get $upper_signatures $name] : ""}]
  set after [expr {[$net getWire] eq "NULL" ? "" : [wire_signature [$net getWire] $eco_top_level]}]
  if {$before ne $after} {
    lappend high $name
  }
}

# Sum the touched nets' wires and vias by layer
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set lengths [dict create]
set via_counts [dict create]
set layer_nets [dict create]
set unrouted {}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set layer [[[$via getBottomLayer] getUpperLayer] getName]
      dict incr via_counts $layer
    } else {
      set layer [[$shape getTechLayer] getName]
      dict incr lengths $layer [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    }
    dict set layer_nets $layer $name 1
  }
}
set output [open $::env(STAGE_OUTPUT).layers.rpt w]
puts $output [format "%-6s %6s %10s %6s" layer nets wire_um vias]
set used {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set nets [expr {[dict exists $layer_nets $name] ? [dict size [dict get $layer_nets $name]] : 0}]
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] / double($dbu) : 0}]
  set vias [expr {[dict exists $via_counts $name] ? [dict get $via_counts $name] : 0}]
  puts $output [format "%-6s %6d %10.2f %6d" $name $nets $length $vias]
  if {$nets && [$layer getType] eq "CUT"} {
    lappend used "$name $vias vias"
  } elseif {$nets} {
    lappend used [format "%s %.2f um" $name $length]
  }
}
close $output
puts "eco: touched nets by layer: [join $used {, }]"

# Check the whole layout against the rules
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
set input [open $::env(STAGE_OUTPUT).drc.rpt]
set violations [regexp -all -line {^violation type:} [read $input]]
close $input
puts "eco: check_drc: $violations violations on the whole layout"

# Stop before saving where the route is incomplete, too high or not clean
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] touched nets have no wire, first [lindex $unrouted 0]"
}
if {[llength $high]} {
  error "eco: touched nets changed their wiring above $eco_top_layer: $high"
}
if {$violations} {
  error "eco: $violations routing violations, see $::env(STAGE_OUTPUT).drc.rpt"
}

# Save the stage's database, its DEF and its netlist
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
