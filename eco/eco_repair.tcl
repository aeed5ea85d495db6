# ECO: timing repair of the change on the routed layout

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(ECO_DIR)/eco_units.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set change [read_change_cells $::env(ECO_ADDED)]
set input [open $::env(ECO_CHANGE_PINS)]
set change_pins [split [string trim [read $input]] \n]
close $input

# Time the change on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_scenes
lassign [report_change "routed" $change_pins] setup_worst hold_worst
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: %d slew and %d load violations in the design" $slews $loads]

set removed {}
if {$setup_worst >= 0 && $hold_worst >= $eco_hold_margin && $slews == 0 && $loads == 0} {
  puts "eco: nothing to repair"
} else {
  lassign [snapshot] before pins_before

  # Repair with the release held, then legalize the new cells
  set fill [take_out_fill]
  hold_release $change
  global_route -start_incremental
  if {$slews > 0 || $loads > 0} {
    repair_design
  }
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set change [$inst getName] 1
    }
  }
  legalize_change $change
  set removed [put_back_fill $fill $change ECO_REPAIR_FILLER_]

  # Report what the repair changed
  set resized {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {![string match ECO_REPAIR_FILLER_* $name]} {
        lappend added $name
      }
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized "$name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
    }
  }
  puts "eco: repair added [llength $added] cells: [join $added {, }]"
  puts "eco: repair resized [llength $resized] cells: [join $resized {; }]"
  foreach name $added {
    dict set change $name 1
  }

  # Route what the repair changed, with the nets of every cell whose size changed
  # A threshold voltage swap keeps the footprint and pins, so those nets keep their wires.
  set touched [changed_nets $pins_before]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      set old_base [regsub {_ASAP7_75t_\w+$} [lindex [dict get $before $name] 0] ""]
      set new_base [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
      if {$old_base ne $new_base} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched [[$iterm getNet] getName]
          }
        }
      }
    }
  }
  route_change [lsort -unique $touched] $::env(STAGE_OUTPUT).drc.rpt 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
  report_change "repaired" $change_pins
}

# Write the lists for the sign-off's frozen table
set input [open $::env(ECO_REMOVED)]
set earlier [split [string trim [read $input]] \n]
close $input
write_names $::env(STAGE_OUTPUT).removed [concat $earlier $removed]
write_names $::env(STAGE_OUTPUT).added [dict keys $change]

# Check the routing and save
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
global_connect
report_design_area
report_scenes
write_path_reports
save_stage
