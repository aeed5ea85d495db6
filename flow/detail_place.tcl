# Detailed placement with repair

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the inputs and keep their nets
# Sign-off wants a buffer between every switching input and the logic. An input that already
# drives one buffer gets no other, and later repairs moved logic back onto three such ports
# (ring_in_data[1] to [3]), so an input net with a single buffer on it is not touched again.
# The scan enable's net feeds its buffer tree and stays free for slew repair.
buffer_ports -inputs
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getMaster]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# Make the write inputs' buffers SLVT and keep them
# A wr_ input's setup at SS and hold at FF share one window. The port buffer takes the slow edge of
# the outside driver, and an SLVT buffer loses more of its delay at SS than at FF, so hold cells
# after it can buy back the hold at less setup. Repair would size the buffers again for hold, so
# they are kept as they are.
set count 0
foreach port [get_ports wr_* -filter "direction == input"] {
  set net [[$block findBTerm [get_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
}
puts "detail place: $count wr_ input buffers are BUFx2_ASAP7_75t_SL"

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

# List the worst setup paths with their logic depth, the cells between launch and capture
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  set start [get_property $end startpoint]
  if {[get_property $start direction] eq "output"} {
    incr depth -1
  }
  lappend rows [list [get_property $end slack] [get_full_name $start] [get_full_name [get_property $end endpoint]] $depth]
}
set worst [open $::env(STAGE_OUTPUT).worst_paths.tsv w]
puts $worst "slack_ps\tstart\tend\tdepth"
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  lassign $row slack start end depth
  puts $worst [format "%.1f\t%s\t%s\t%d" $slack $start $end $depth]
}
close $worst
save_stage
