# Synthesis (gatesyn)

source $::env(FLOW_SETTINGS)
set out $::env(SYNTH_DIR)

# Read the slow corner, macro view last
read_liberty -dont_use $dont_use_cells [corner_libs SS]
set_thread_count $thread_count

# Read the design
read_rtl -top $top -unit_per_file -no_translate_off {*}$::env(RTL_FILES)

# Keep every register of the text and its polarity, so that the layout pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Constrain
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Hold the clock cells that the wrappers instantiate, enabled or not
foreach cell $keep_cells {
  set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $cell"]
}

# Build
synthesize -stages $out/stages

# Report
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# Write
write_netlist -flat $out/$top.v
