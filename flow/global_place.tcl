# Global placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place, timing and routability driven
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage
