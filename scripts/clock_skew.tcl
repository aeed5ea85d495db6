# Core clock arrival spread

source $::env(FLOW_SETTINGS)
set corner $::env(SKEW_CORNER)

# Read the views of one corner and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
read_sdc $::env(SDC_FILE)

# Annotate the extracted parasitics, or estimate them from placement
if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  puts "clock-skew: parasitics from $::env(SKEW_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  puts "clock-skew: parasitics estimated from placement"
}

# Take the OCV derates off, so that the arrivals are the tree's own
set_propagated_clock [all_clocks]
unset_timing_derate

# Collect register and macro clock pins of the core clock
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "name == clk"]
foreach pin $macro_pins {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
puts "clock-skew: $corner: [llength $sinks] sinks of clk, [llength $macro_pins] of them macro clock pins"

# Find the earliest and latest rising arrival
set earliest {}
set latest {}
set unknown 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    incr unknown
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
puts "clock-skew: $corner: earliest [lindex $earliest 0] at [lindex $earliest 1]"
puts "clock-skew: $corner: latest [lindex $latest 0] at [lindex $latest 1]"
puts "clock-skew: $corner: sinks [llength $sinks] untimed $unknown skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]"

# Report the slew at the register clock pins
set total 0.0
set counted 0
set worst {}
foreach pin $sinks {
  if {[lsearch -exact $macro_pins $pin] >= 0} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    continue
  }
  set total [expr {$total + $slew}]
  incr counted
  if {$worst eq "" || $slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
}
puts [format "clock-skew: %s: clock slew at %d register clock pins, mean %.1f ps, worst %.1f ps at %s" \
  $corner $counted [expr {$total / $counted}] [lindex $worst 0] [lindex $worst 1]]
