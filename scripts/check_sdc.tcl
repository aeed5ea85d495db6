# Port slacks of the routed block under one set of constraints

# Load the block as the final stage does, or one corner and mode as the sign-off does
if {$::env(CHECK_CORNER) eq "all"} {
  set timing_scenes 1
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/load.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
  set scenes {}
  foreach scene [sta::scenes] {
    if {[$scene name] in $::env(CHECK_SCENES)} {
      lappend scenes [$scene name]
    }
  }
} else {
  source $::env(FLOW_SETTINGS)
  set_thread_count $::env(CHECK_THREADS)
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lib [corner_libs $::env(CHECK_CORNER)] {
    read_liberty $lib
  }
  read_db $::env(STAGE_INPUT)
  define_process_corner -ext_model_index 0 $::env(CHECK_CORNER)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set scenes [lmap scene [sta::scenes] {$scene name}]
}
if {[llength $scenes] != [llength $::env(CHECK_SCENES)]} {
  error "check-sdc: scenes $scenes loaded, $::env(CHECK_SCENES) asked for"
}
puts "check-sdc: timing with $::env(SDC_FILE) in scenes $scenes"

# Report the registers that the budget procedures pick, where the constraints use them
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      puts "check-sdc: [get_name $clock] picks [get_full_name [lindex $words $at+1]]"
    }
  }
}

# Write each port's worst setup and hold slack in each scene
proc worst_slack {port direction scene side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -scenes $scene -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -scenes $scene -path_delay $side]
  }
  set worst -
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set out [open $::env(CHECK_OUT) w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set direction [get_property $port direction]
  foreach scene $scenes {
    set setup [worst_slack $port $direction $scene max]
    set hold [worst_slack $port $direction $scene min]
    puts $out [join [list [get_full_name $port] $direction $scene $setup $hold] "\t"]
    incr count
  }
}
close $out
puts "check-sdc: $count port slacks written to $::env(CHECK_OUT)"
