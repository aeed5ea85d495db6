# ECO: edits, placement and repair on a routed release database

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(ECO_DIR)/eco_units.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_EDITS)

# Keep the release cells, their places and the pins of every net
lassign [snapshot] before pins_before

# Escape the brackets of a name, as the database holds the names that it read from Verilog
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Find the net of each reference
# db:INSTANCE/PIN is the net on that pin of the release database, read before any edit, and
# new:NAME a net of the change.
set nets [dict create]
proc reference_net {ref} {
  global block nets
  if {[dict exists $nets $ref]} {
    return [dict get $nets $ref]
  }
  set colon [string first : $ref]
  set kind [string range $ref 0 [expr {$colon - 1}]]
  set name [string range $ref [expr {$colon + 1}] end]
  if {$kind eq "db"} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: the release database has no net on $name"
    }
    set net [$iterm getNet]
  } elseif {$kind eq "new"} {
    set net_name [database_name eco.[string map {/ .} $name]]
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} {
      error "eco: cannot create the net $net_name"
    }
  } else {
    error "eco: unknown reference $ref"
  }
  dict set nets $ref $net
  return $net
}
foreach group {instances registers} {
  foreach item [dict get $edits $group] {
    dict for {pin ref} [dict get $item pins] {
      if {[string match db:* $ref]} {
        reference_net $ref
      }
    }
  }
}
foreach item [dict get $edits endpoints] {
  if {[string match db:* [dict get $item net]]} {
    reference_net [dict get $item net]
  }
}
puts "eco: [dict size $nets] nets of the release database referenced"

# Add the gates and the registers
set added {}
foreach group {instances registers} {
  foreach item [dict get $edits $group] {
    set name [dict get $item name]
    set master [[ord::get_db] findMaster [dict get $item master]]
    if {$master eq "NULL"} {
      error "eco: no master [dict get $item master]"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: $name is in the release database already"
    }
    set inst [odb::dbInst_create $block $master [database_name $name]]
    dict for {pin ref} [dict get $item pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: [dict get $item master] has no pin $pin"
      }
      $iterm connect [reference_net $ref]
    }
    lappend added $inst
  }
}
puts "eco: added [llength [dict get $edits instances]] gates and [llength [dict get $edits registers]] registers"

# Move the endpoints onto the new logic
set left_nets [dict create]
foreach item [dict get $edits endpoints] {
  set iterm [$block findITerm [dict get $item pin]]
  if {$iterm eq "NULL"} {
    error "eco: no pin [dict get $item pin]"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set left_nets [$old_net getName] $old_net
  }
  $iterm disconnect
  $iterm connect [reference_net [dict get $item net]]
}
puts "eco: reconnected [llength [dict get $edits endpoints]] endpoints"

# Sweep the gates left without loads
# Only the cones behind the moved endpoints are looked at, from the nets that the endpoints
# left. Registers, macros, clock cells, taps and fill are never removed.
set removed {}
set seeds [dict values $left_nets]
while {[llength $seeds]} {
  set net [lindex $seeds 0]
  set seeds [lrange $seeds 1 end]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
    continue
  }
  lappend removed [$driver getName]
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    $iterm disconnect
    if {$input ne "NULL" && $input ne $net} {
      lappend seeds $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: swept [llength $removed] gates left without loads: [join $removed {, }]"
global_connect

# Place each new cell at the middle of the cells it connects to
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer isPlaced]} {
        set box [$peer getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [connected_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# Legalize the new cells with the fill taken out
set fill [take_out_fill]
set change [dict create]
foreach inst $added {
  dict set change [$inst getName] 1
}
legalize_change $change

# Scan the new registers
# They join the chain whose flop stands nearest their middle, after that flop, and the chain
# file is written again with them in shift order.
source $::env(ECO_DIR)/eco_scan.tcl

# Time the endpoints of the change
# They are the moved endpoints, the new registers' inputs and the scan input that follows them.
set change_pins [lmap item [dict get $edits endpoints] {dict get $item pin}]
foreach inst $new_flops {
  lappend change_pins [$inst getName]/D [$inst getName]/SI
}
lappend change_pins $after_flop/SI

# Repair the paths of the change on estimated wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_scenes
report_change "placed" $change_pins
hold_release $change
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set change [$inst getName] 1
  }
}
legalize_change $change
report_change "repaired" $change_pins

# Put the fill back
set displaced [put_back_fill $fill $change ECO_FILLER_]

# Report what changed
set cells_added {}
set cells_resized {}
set cells_moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend cells_added $name
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend cells_resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend cells_moved $name
  }
}
set logic_added [lsearch -all -inline -not -glob $cells_added ECO_FILLER_*]
puts "eco: cells added [llength $cells_added] ([llength $logic_added] logic, [expr {[llength $cells_added] - [llength $logic_added]}] fill)"
puts "eco: cells removed [expr {[llength $removed] + [llength $displaced]}] ([llength $removed] swept, [llength $displaced] fill)"
puts "eco: cells resized [llength $cells_resized], moved [llength $cells_moved]"
puts "eco: logic added: [join $logic_added {, }]"
if {[llength $cells_moved]} {
  error "eco: release cells moved: [join [lrange $cells_moved 0 9] {, }]"
}

# Write what the change took away and added, its endpoints and the nets whose pins changed
write_names $::env(STAGE_OUTPUT).removed [concat $removed $displaced]
write_names $::env(STAGE_OUTPUT).added [lsearch -all -inline -not -glob $cells_added ECO_FILLER_*]
write_names $::env(STAGE_OUTPUT).endpoints $change_pins
set touched [changed_nets $pins_before]
write_names $::env(STAGE_OUTPUT).touched $touched
puts "eco: [llength $touched] nets with changed pins"

report_design_area
report_scenes
save_stage
