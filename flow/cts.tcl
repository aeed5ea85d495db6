# Clock tree

set timing_scenes 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the banks' clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, clocked well before the
# registers, so they are hung on the register tree once it stands.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm $bank_clock_pin]
    lappend bank_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -buf_list $clock_buffers
report_cts -out_file $::env(STAGE_OUTPUT).cts.rpt

# Hang each bank on the register tree
# A bank's clock pin loads as much as a leaf's registers, so each bank gets a copy of the
# nearest leaf driver that no gate or inversion lies behind, on that driver's own input net,
# and its latency follows the registers'.
proc tree_leaves {root_net} {
  set leaves {}
  set queue [list $root_net 0 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted depth]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [$master getType] ne "BLOCK"} {
        incr sinks
        continue
      }
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          lappend outputs $term
        }
      }
      set name [$master getName]
      if {[llength $outputs] != 1 || ![regexp {^(BUF|INV|CKINV|HB)} $name]} {
        continue
      }
      set next [[lindex $outputs 0] getNet]
      if {$next ne "NULL"} {
        lappend queue $next [expr {[string match *INV* $name] ? !$inverted : $inverted}] [expr {$depth + 1}]
      }
    }
    if {$sinks > 0 && !$inverted} {
      lappend leaves [list $net $depth $sinks]
    }
  }
  return $leaves
}

# Take only the leaves at the depth that clocks most registers
# A leaf that stands higher in the tree clocks its registers earlier, and the one nearest bank 4
# did so by 73 ps at SS, which put the bank 88 ps from the latest register.
proc main_depth_leaves {root_net} {
  set counts [dict create]
  set leaves [tree_leaves $root_net]
  foreach leaf $leaves {
    lassign $leaf net depth sinks
    dict incr counts $depth $sinks
  }
  set main_depth [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
  set nets {}
  foreach leaf $leaves {
    if {[lindex $leaf 1] == $main_depth} {
      lappend nets [lindex $leaf 0]
    }
  }
  puts "clock tree: [llength $nets] of [llength $leaves] register leaves of [$root_net getName] stand at depth $main_depth"
  return $nets
}

set index 0
foreach {pin root_name} $bank_clocks {
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 1e30
  foreach net [main_depth_leaves [$block findNet $root_name]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf of $root_name for [[$pin getInst] getName]"
  }
  set input_net NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set master [$best getMaster]
  if {[regexp {^BUFx([0-9]+)(f?)_(.*)$} [$master getName] -> size suffix rest] && $size < 10} {
    set master [[ord::get_db] findMaster "BUFx10_$rest"]
  }
  set copy [odb::dbInst_create $block $master "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  set bank_box [[$pin getInst] getBBox]
  if {$x - [$bank_box xMin] < [$bank_box xMax] - $x} {
    set copy_x [expr {[$bank_box xMin] - 3 * $dbu}]
  } else {
    set copy_x [expr {[$bank_box xMax] + $dbu}]
  }
  $copy setLocation [expr {int($copy_x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  puts [format "clock tree: %s driven by %s, a copy of %s on %s, %.1f um from the pin" \
    [[$pin getInst] getName] [$master getName] [$best getName] [$input_net getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# Legalize the tree
detailed_placement
check_placement

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which only the tree gives.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# Clock the write skid slots near the registers' mean arrival
# The wr_ inputs have no minimum delay outside the block, counted from the registers' mean clock
# arrival, and at 1.2 GHz keep about 200 ps for setup. The tree builder puts each slot's gate on a
# leaf and two levels below it, so the 1,122 slot flops may be clocked after the mean, which hold
# repair pays for on every wr_ input out of that setup budget. Each slot gate therefore stays on
# its leaf, moves onto the net one level up, or takes a clock buffer of its own on that net,
# whichever brings its flops nearest the target offset at FF and SS together, within the bound at
# SS. A whole level further up was 29 ps early at FF but 53 ps at SS in release 1.3.
proc clock_arrival_at {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 [get_pins $pin_name]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc gated_flops {gate} {
  set flops {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc slot_offsets {gate_name flops} {
  set offsets {}
  foreach scene {ff ss} {
    set total 0.0
    foreach pin $flops {
      set total [expr {$total + [clock_arrival_at $pin $scene]}]
    }
    lappend offsets [expr {$total / [llength $flops] - [mean_clock_arrival clk $scene]}]
  }
  return $offsets
}

proc slot_miss {ff ss} {
  global slot_clock_offset
  return [expr {abs($ff - $slot_clock_offset) + abs($ss - $slot_clock_offset)}]
}

set index 0
foreach gate_pattern $slot_gates {
  set gate [find_instance $gate_pattern]
  set gate_name [$gate getName]
  set flops [gated_flops $gate]
  lassign [slot_offsets $gate_name $flops] late(ff) late(ss)
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set parent_net [[$leaf findITerm A] getNet]
  foreach scene {ff ss} {
    set before($scene) [clock_arrival_at "$gate_name/CLK" $scene]
  }

  # Put the gate on a buffer of its own beside its old leaf driver
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $slot_clock_buffers 0]] "slot_clock_buffer_$index"]
  set net [odb::dbNet_create $block "slot_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED

  # Choose between the old leaf, the net above it and a buffer of each size on that net
  set best ""
  if {abs($late(ss)) <= $slot_clock_bound} {
    set best leaf
    set best_offset $late(ff)
    set best_miss [slot_miss $late(ff) $late(ss)]
  }
  foreach choice [concat parent $slot_clock_buffers] {
    $clock_pin disconnect
    if {$choice eq "parent"} {
      $clock_pin connect $parent_net
    } else {
      $clock_pin connect $net
      $buffer swapMaster [[ord::get_db] findMaster $choice]
    }
    estimate_parasitics -placement
    foreach scene {ff ss} {
      set offset($scene) [expr {$late($scene) + [clock_arrival_at "$gate_name/CLK" $scene] - $before($scene)}]
    }
    puts [format "clock tree: %s on %s would be %.1f ps from the mean at FF and %.1f at SS" \
      $gate_name $choice $offset(ff) $offset(ss)]
    set miss [slot_miss $offset(ff) $offset(ss)]
    if {abs($offset(ss)) <= $slot_clock_bound && ($best eq "" || $miss < $best_miss)} {
      set best $choice
      set best_offset $offset(ff)
      set best_miss $miss
    }
  }
  $clock_pin disconnect
  if {$best eq "" || $best eq "leaf"} {
    $clock_pin connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts [format "clock tree: %s stays on %s, %.1f ps from the mean at FF and %.1f at SS" \
      $gate_name [$old_net getName] $late(ff) $late(ss)]
  } elseif {$best eq "parent"} {
    $clock_pin connect $parent_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts [format "clock tree: %s moved from %s onto %s, from %.1f to %.1f ps off the mean at FF" \
      $gate_name [$old_net getName] [$parent_net getName] $late(ff) $best_offset]
  } else {
    $clock_pin connect $net
    $buffer swapMaster [[ord::get_db] findMaster $best]
    puts [format "clock tree: %s moved from %s behind %s on %s, from %.1f to %.1f ps off the mean at FF" \
      $gate_name [$old_net getName] $best [$parent_net getName] $late(ff) $best_offset]
  }
  incr index
}

# Clock the write handshake registers at the mean
# Their next states wait for wr_valid, 550 ps into the cycle, and the tree reaches them before
# the mean, since they stand near its root on the west edge. The registers of each leaf get a
# buffer of their own behind it, sized to bring them nearest the mean at SS while keeping them
# within the bound at FF, where hold repair pays for a late clock.
proc pins_offset {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_at $pin $scene]}]
  }
  return [expr {$total / [llength $pins] - [mean_clock_arrival clk $scene]}]
}

set groups [dict create]
foreach inst [$block getInsts] {
  foreach pattern $handshake_registers {
    if {[string match $pattern [$inst getName]]} {
      set clock_pin [$inst findITerm CLK]
      dict lappend groups [[$clock_pin getNet] getName] $inst
      break
    }
  }
}
if {[dict size $groups] == 0} {
  error "clock tree: no register matches $handshake_registers"
}
set index 0
dict for {net_name insts} $groups {
  set pins [lmap inst $insts {string cat [$inst getName] /CLK}]
  set before_ss [pins_offset $pins ss]
  set before_ff [pins_offset $pins ff]
  if {$before_ss > -$handshake_clock_slack} {
    puts [format "clock tree: %d handshake registers on %s stay, %.1f ps from the mean at SS" [llength $insts] $net_name $before_ss]
    continue
  }

  # Put the registers on a buffer of their own behind their leaf
  set leaf_net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $handshake_clock_buffers 0]] "handshake_clock_buffer_$index"]
  set net [odb::dbNet_create $block "handshake_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $buffer setPlacementStatus PLACED

  # Size it for the mean
  set best ""
  foreach master_name $handshake_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set offset_ss [pins_offset $pins ss]
    set offset_ff [pins_offset $pins ff]
    puts [format "clock tree: handshake registers on %s behind %s would be %.1f ps from the mean at SS and %.1f at FF" \
      $net_name $master_name $offset_ss $offset_ff]
    if {$offset_ff <= $handshake_clock_bound && ($best eq "" || abs($offset_ss) < abs($best_offset))} {
      set best $master_name
      set best_offset $offset_ss
    }
  }
  if {$best eq ""} {
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts [format "clock tree: %d handshake registers stay on %s, %.1f ps from the mean at SS" [llength $insts] $net_name $before_ss]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $best]
    puts [format "clock tree: %d handshake registers moved behind %s on %s, from %.1f to %.1f ps off the mean at SS" \
      [llength $insts] $best $net_name $before_ss $best_offset]
  }
  incr index
}
detailed_placement

# Read the constraints once more, since the mean arrival moved
estimate_parasitics -placement
read_constraints
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
foreach gate_pattern $slot_gates {
  set gate [find_instance $gate_pattern]
  set gate_name [$gate getName]
  lassign [slot_offsets $gate_name [gated_flops $gate]] offset_ff offset_ss
  puts [format "clock tree: %s flops %.1f ps from the mean at FF and %.1f at SS" $gate_name $offset_ff $offset_ss]
}

# Order the scan chains along the leaves
source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# Report the banks' clock arrival against the registers' mean
proc report_bank_clocks {} {
  global block macro_master bank_clock_pin timing_corners
  set scenes [lmap corner $timing_corners {string tolower $corner}]
  foreach scene [concat $scenes [lmap scene $scenes {string cat shift_ $scene}]] {
    set mean [mean_clock_arrival clk $scene]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $macro_master} {
        continue
      }
      set pin [get_pins "[$inst getName]/$bank_clock_pin"]
      with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
      regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      puts [format "bank clock: %s %s arrival %.1f ps, registers' mean %.1f ps" $scene [$inst getName] \
        [expr {($early + $late) / 2}] $mean]
    }
  }
}
report_bank_clocks
report_clock_latency
report_scenes

# Repair setup, then hold in both modes and at every corner
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_bank_clocks
report_clock_skew
report_scenes
write_path_reports
save_stage
