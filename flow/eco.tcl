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

# Detailed route of the repair
# The router can stop on a pin without an access point (DRT-1231) on a net that the repair did
# not touch, because the old wires around it block every access. The wires of each net that
# the message names are then taken off and the route runs again. Should it stop once more,
# every signal wire is taken off and the whole design is routed again on its global routes.
proc route_repair {} {
  global block
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1} message]} {
      puts "eco: detailed route finished in attempt $attempt"
      return
    }
    puts "eco: detailed route stopped in attempt $attempt: $message"
    if {![regexp {DRT-1231|access point} $message] || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    set nets [dict create]
    foreach word [regexp -all -inline {[^ \t\n,;:()]+/[^ \t\n,;:()]+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
      set net [$block findNet $word]
      if {$net ne "NULL"} {
        dict set nets $word $net
      }
    }
    if {$attempt == 1 && [dict size $nets] > 0} {
      dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: wires taken off the [dict size $nets] nets named: [join [dict keys $nets] {, }]"
    } else {
      set count 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      puts "eco: wires taken off all $count signal nets, global routes kept"
    }
  }
}

# Find what misses
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps (margin %.1f), %d slew and %d load violations" \
  $setup_worst $hold_worst $eco_hold_margin $slews $loads]

if {$setup_worst >= $setup_margin && $hold_worst >= $eco_hold_margin && $slews == 0 && $loads == 0} {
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
  if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_hold $eco_hold_margin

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
  route_repair
  extract_and_time
}

# Report
report_design_area
report_scenes
write_path_reports
save_stage
