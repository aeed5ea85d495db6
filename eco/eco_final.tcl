# ECO: checks and timing of the routed patch

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(ECO_DIR)/eco_units.tcl

# Check the routing of the whole block
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
global_connect
save_stage

# Time on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_design_area
report_scenes
write_path_reports

# Report the worst paths through each used spare
set used [read_change_cells $::env(ECO_USED)]
set worst_setup 1e9
set worst_hold 1e9
set out [open $::env(STAGE_OUTPUT).patch.rpt w]
puts $out "# Worst slack through each used spare, in ps, over every scene"
foreach name [lsort -dictionary [dict keys $used]] {
  set inst [$block findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $name/[[$iterm getMTerm] getName]
    }
  }
  set slacks {}
  foreach side {max min} {
    set slack 1e9
    foreach path [find_timing_paths -through [get_pins $output] -path_delay $side -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend slacks $slack
  }
  lassign $slacks setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $out [format "%-24s %-24s setup %8.1f hold %8.1f" $name [[$inst getMaster] getName] $setup $hold]
}
close $out
puts [format "eco: paths through the patch: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
puts [format "eco: %d slew and %d load violations in the design" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# Report the routed length of every net of the patch
set out [open $::env(STAGE_OUTPUT).nets.rpt w]
puts $out "# Routed length of the patch's nets, in um"
foreach net [$block getNets] {
  if {[string match $::env(ECO_NET_PREFIX)* [$net getName]] && [$net getWire] ne "NULL"} {
    puts $out [format "%-40s %8.2f" [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]]
  }
}
close $out
