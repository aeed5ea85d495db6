# ECO: routing of the changed nets

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(ECO_DIR)/eco_units.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets whose pins changed
set input [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $input]] \n]
close $input
route_change $touched $::env(STAGE_OUTPUT).drc.rpt

# Check the routing and time on the extracted wires
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
global_connect
save_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_design_area
report_scenes
write_path_reports
