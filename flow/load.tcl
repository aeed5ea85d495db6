# Libraries and design of one stage

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $thread_count

# Read the views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs SS] {
  read_liberty $lib
}

# Read the design
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $top
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Constrain
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells

# Save the stage's database, its DEF and its netlist
proc save_stage {} {
  write_db $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
  write_verilog $::env(STAGE_OUTPUT).v
}
