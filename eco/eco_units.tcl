# Shared steps of the ECO stages

# Cells of the change, from the list that the stage before wrote
proc read_change_cells {path} {
  set cells [dict create]
  if {$path ne ""} {
    set input [open $path]
    foreach name [split [string trim [read $input]] \n] {
      dict set cells $name 1
    }
    close $input
  }
  return $cells
}

# Names, masters and places of every cell, and the pins of every net
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
  }
  list $cells $pins
}

# Take the fill out, keeping each cell's name and place
# The detailed placer sees fill as blockage, so the fill comes out and goes back under its own
# names wherever no new cell stands.
proc take_out_fill {} {
  global block filler_cells
  set fill {}
  foreach inst [$block getInsts] {
    foreach pattern $filler_cells {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$inst getOrient]]
        break
      }
    }
  }
  remove_fillers
  puts "eco: [llength $fill] fill cells taken out"
  return $fill
}

# Legalize only the cells of the change, every other cell locked where it stands
proc legalize_change {change} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $change [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Put the fill back where no cell of the change stands, and fill the gaps that remain
# The names of the fill cells that a new cell displaced are returned.
proc put_back_fill {fill change prefix} {
  global block filler_cells
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $change [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set displaced {}
  set masters [dict create]
  foreach item $fill {
    lassign $item name master_name x1 y1 x2 y2 orient
    set covered 0
    if {[dict exists $boxes $y1]} {
      foreach span [dict get $boxes $y1] {
        if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      lappend displaced $name
      continue
    }
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name [[ord::get_db] findMaster $master_name]
    }
    set inst [odb::dbInst_create $block [dict get $masters $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x1 $y1
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix $filler_cells
  global_connect
  puts "eco: fill restored $restored, displaced [llength $displaced]"
  return $displaced
}

# Hold the release's cells and nets, so that a repair sizes only new cells and buffers only new nets
proc hold_release {change} {
  global block
  foreach inst [$block getInsts] {
    if {![dict exists $change [$inst getName]]} {
      set_dont_touch [sta::find_instance [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set release 1
    foreach iterm [$net getITerms] {
      if {[dict exists $change [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
        set release 0
      }
    }
    if {$release} {
      set_dont_touch [sta::find_net [$net getName]]
    }
  }
}

# Worst setup and hold slack at the endpoints of the change
proc report_change {label pins} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach pin $pins {
    foreach side {max min} {
      foreach end [find_timing_paths -to [get_pins $pin] -path_delay $side] {
        set slack [get_property $end slack]
        if {$side eq "max"} {
          set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
          set worst_hold [expr {min($worst_hold, $slack)}]
        }
      }
    }
  }
  puts [format "eco: %s: %d endpoints of the change, setup %.1f ps, hold %.1f ps" $label [llength $pins] \
    $worst_setup $worst_hold]
  list $worst_setup $worst_hold
}

# Nets whose pins differ from the snapshot
proc changed_nets {pins_before} {
  global block
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  return $touched
}

# Route the nets whose pins changed, keeping every other wire
# The router can stop on a pin without an access point (DRT-1231) on a net that the change did
# not touch, because the old wires around it block every access. Those nets' wires are then
# taken off and the route runs again, and all signal wires at a second stop. Where the caller
# has started the incremental global route already, started is 1.
proc route_change {touched drc_report {started 0}} {
  global block
  if {!$started} {
    global_route -start_incremental
  }
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires taken off $destroyed of [llength $touched] nets with changed pins"
  global_route -end_incremental

  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      puts "eco: detailed route finished in attempt $attempt"
      return
    }
    puts "eco: detailed route stopped in attempt $attempt: $message"
    if {![regexp {DRT-1231|access point} $message] || $attempt == 3} {
      error "eco: detailed route failed: $message"
    }
    set named [dict create]
    foreach word [regexp -all -inline {[^ \t\n,;:()]+/[^ \t\n,;:()]+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set named [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {$attempt == 1 && [dict size $named]} {
      set nets [dict values $named]
    } else {
      set nets {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: wires taken off [llength $nets] nets"
  }
}

# Write a list, one name a line
proc write_names {path names} {
  set out [open $path w]
  puts -nonewline $out [join $names \n]
  if {[llength $names]} {
    puts $out ""
  }
  close $out
}
