# Port timing of the block or of its model

# Read the corner's Liberty and the design, with the LEF where the timer builds a layout
if {[info commands read_lef] ne ""} {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
}
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "check-views: timing $::env(CHECK_TOP) with $::env(CHECK_SDC)"

# Pick the larger or smaller of a rise and a fall arrival, where either may be missing
proc extreme {side rise fall} {
  set times [lsearch -all -inline -not -regexp [list $rise $fall] {^(|INF|-INF|NaN)$}]
  if {![llength $times]} {
    return -
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Write every port's worst setup and hold slack, and an output's latest and earliest arrival
# Properties come from one timing update, where a path search from each port of the flat
# design took minutes. The path search runs only where the clock names are asked for.
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set out [open $::env(CHECK_OUT) w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set values [list [get_property $port slack_max] [get_property $port slack_min]]
  if {$direction eq "output"} {
    set pin [sta::get_port_pin $port]
    lappend values [extreme max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    lappend values [extreme min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  } else {
    lappend values - -
  }
  set clocks {}
  if {$::env(CHECK_CLOCKS)} {
    if {$direction eq "input"} {
      set path_ends [find_timing_paths -from $port -path_delay min_max]
    } else {
      set path_ends [find_timing_paths -to $port -path_delay min_max]
    }
    foreach path_end $path_ends {
      set clock [$path_end target_clk]
      if {$clock ne "NULL" && [get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
  }
  puts $out [join [list $name $direction {*}$values [join $clocks ,]] "\t"]
  incr count
}
close $out
puts "check-views: $count ports written to $::env(CHECK_OUT)"
