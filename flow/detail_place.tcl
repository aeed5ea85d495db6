# Detailed placement with repair

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $::env(STAGE_OUTPUT).endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(STAGE_OUTPUT).paths.rpt
save_stage
