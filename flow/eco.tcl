# Timing repair on the routed design

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time on the extracted wires
proc extract_and_time {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
}
extract_and_time
report_scenes

# Find what misses
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps (margin %.1f), %d slew and %d load violations" \
  $setup_worst $hold_worst $eco_hold_margin $slews $loads]

if {$setup_worst >= 0 && $hold_worst >= $eco_hold_margin && $slews == 0 && $loads == 0} {
  puts "eco: nothing to repair"
} else {
  # Keep the cells and the pins of every net
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  # Repair
  global_route -start_incremental
  if {$slews > 0 || $loads > 0} {
    repair_design
  }
  if {$setup_worst < 0} {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Place only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $inst
    }
  }
  set touched [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $moved] cells new, resized or moved, wires taken off $destroyed of [dict size $touched] nets"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
  extract_and_time
}

# Report
report_design_area
report_scenes
write_path_reports
save_stage
