# Detailed route

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the global routes of the stage before
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
save_stage

# Time on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_design_area
report_scenes
write_path_reports
