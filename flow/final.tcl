# Fill and final views

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl

# Fill every row and join the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the routing
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt
save_stage

# Report on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_design_area
report_scenes
write_path_reports
