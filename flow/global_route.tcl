# Global route

set timing_scenes 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
read_constraints
report_scenes

# Repair what the routes broke
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUTPUT).congestion_repair.rpt

# Check the antenna rules
# The platform's technology LEF has no antenna rules, so this count is zero by construction.
puts "antenna: [check_antennas -report_file $::env(STAGE_OUTPUT).antenna.rpt] nets over the rules"

# Report
estimate_parasitics -global_routing
check_placement
report_design_area
report_scenes
write_path_reports
save_stage
