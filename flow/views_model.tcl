# Timing model and parasitics of one corner

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count
set corner $::env(VIEWS_CORNER)
set output $::env(STAGE_OUTPUT)

# Read the views of this corner alone
# A model written with several corners loaded takes the slow corner's clock-to-output at the
# fast one, which hides hold misses at the chip level.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Extract the routed wires and time on the written SPEF
# Extraction runs before anything sets layer values, so that it takes the database's via
# resistances, as the sign-off extraction does.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "views: %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
set library ${top}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $top $output.lib
puts "views: $corner: model $library in $output.lib"
