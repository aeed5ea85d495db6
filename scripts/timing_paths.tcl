# Setup endpoints of a layout stage at SS

source $::env(FLOW_DIR)/load.tcl

# Time the stage as placed, with the built tree where it has one
set propagated [expr {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts [format "paths: worst setup slack %.1f ps" [sta::worst_slack -max]]

# Write one line for every setup endpoint, with its worst path's start point
set output $::env(PATHS_OUTPUT)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary > $output.summary
puts "paths: endpoints in $output.summary"

# Write the worst path to every clock-gate enable, and the worst from each port class
report_checks -path_delay max -through [get_pins -hierarchical */ENA] -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $output.gate_enables.rpt
foreach class {rd_ rq_ wr_ ring_in_} {
  report_checks -path_delay max -from [get_ports $class* -filter "direction == input"] -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout} > $output.from_$class.rpt
}
foreach class {rd_ rq_ wr_ ring_out_} {
  report_checks -path_delay max -to [get_ports $class* -filter "direction == output"] -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout} > $output.to_$class.rpt
}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} > $output.worst.rpt
puts "paths: reports $output.*.rpt"
