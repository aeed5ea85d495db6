# Floorplan of brunig_lcm

source $::env(FLOW_DIR)/load.tcl

# Draw the L outline
# The die is a polygon, the bounding box less the northeast notch, so rows, grid and pins
# follow the L and the notch's two inner edges are real die edges.
set inner_x [expr {$die_width - $notch_width}]
set inner_y [expr {$die_height - $notch_height}]
set m $core_margin
set die_polygon [list 0 0 $die_width 0 $die_width $inner_y $inner_x $inner_y $inner_x $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$inner_y - $m}] \
  [expr {$inner_x - $m}] [expr {$inner_y - $m}] [expr {$inner_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the banks
source $::env(FLOW_DIR)/floorplan_macros.tcl

# Add taps
source $::env(FLOW_DIR)/floorplan_taps.tcl

# Place the pins
source $::env(FLOW_DIR)/floorplan_pins.tcl

# Build the power grid
source $::env(FLOW_DIR)/floorplan_pdn.tcl

# Report
report_design_area
save_stage
