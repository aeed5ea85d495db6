# Spare cell islands

source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Find the banks by master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $banks] != $macro_count} {
  error "spares: found [llength $banks] instances of $macro_master, expected $macro_count"
}
set banks [lsort -integer -index 0 $banks]

# Keep out of the banks and their halos
set halo [to_dbu $macro_halo]
set keepouts {}
foreach bank $banks {
  lassign $bank x0 y0 x1 y1
  lappend keepouts [list bank [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Keep out of the pin channel between the banks of each pair
# Pairs stand back to back, so a gap between two neighbouring banks is a pin channel.
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[lindex $east 0] > [lindex $west 2]} {
    set top [expr {max([lindex $west 3], [lindex $east 3]) + $halo}]
    lappend keepouts [list channel [lindex $west 2] [lindex $west 1] [lindex $east 0] $top]
  }
}

# Keep out of the wiring of the Benes networks' middle stages
foreach box $spare_benes_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list benes [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
}

# Report where the middle-stage registers stand against those boxes
foreach pattern $spare_benes_registers {
  set found 0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      incr found
    }
  }
  if {$found == 0} {
    error "spares: no register matches $pattern"
  }
  puts [format "spares: %d registers of %s span %.2f %.2f to %.2f %.2f um" $found $pattern \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
foreach keepout $keepouts {
  lassign $keepout kind x0 y0 x1 y1
  puts [format "spares: keep out of %s %.2f %.2f to %.2f %.2f um" $kind \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Collect the rows and the fixed cells on them
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Pack one island's cells into two rows
set cells {}
foreach {type master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cells [list $type $n $master]
  }
}
set tie_master [$db findMaster $spare_tie]
lappend cells [list tie 0 $tie_master]
set width_limit [to_dbu $spare_island_width]
set row_widths {0 0}
set packed {}
foreach cell $cells {
  set width [[lindex $cell 2] getWidth]
  set row -1
  for {set r 0} {$r < 2} {incr r} {
    if {[lindex $row_widths $r] + $width <= $width_limit} {
      set row $r
      break
    }
  }
  if {$row < 0} {
    error "spares: an island's cells do not fit two rows of $spare_island_width um"
  }
  lappend packed [list {*}$cell $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set island_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
set island_height [expr {2 * $row_height}]
puts [format "spares: island of %d cells, %.3f by %.3f um" [llength $packed] \
  [expr {double($island_width) / $dbu}] [expr {double($island_height) / $dbu}]]

# Footprint check: both rows present, no keepout, no fixed cell
proc row_orient {x y width} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach span [dict get $rows_at $y] {
    lassign $span x0 x1 orient
    if {$x0 <= $x && $x + $width <= $x1} {
      return $orient
    }
  }
  return ""
}

proc footprint_free {x y} {
  global island_width island_height row_height keepouts fixed_at spare_clearance
  set margin [to_dbu $spare_clearance]
  for {set r 0} {$r < 2} {incr r} {
    set row_y [expr {$y + $r * $row_height}]
    if {[row_orient $x $row_y $island_width] eq ""} {
      return 0
    }
    if {[dict exists $fixed_at $row_y]} {
      foreach span [dict get $fixed_at $row_y] {
        if {[lindex $span 0] < $x + $island_width && [lindex $span 1] > $x} {
          return 0
        }
      }
    }
  }
  foreach keepout $keepouts {
    lassign $keepout kind x0 y0 x1 y1
    if {$x - $margin < $x1 && $x + $island_width + $margin > $x0 && $y - $margin < $y1 && $y + $island_height + $margin > $y0} {
      return 0
    }
  }
  return 1
}

# Shifts from a lattice point, nearest first
# Steps are five sites across and one row up or down, so the island stays on legal sites.
set step_x [expr {5 * $site_width}]
set limit [to_dbu $spare_shift_limit]
set shifts {}
for {set dy [expr {-($limit / $row_height) * $row_height}]} {$dy <= $limit} {incr dy $row_height} {
  for {set dx [expr {-($limit / $step_x) * $step_x}]} {$dx <= $limit} {incr dx $step_x} {
    if {abs($dx) + abs($dy) <= $limit} {
      lappend shifts [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set shifts [lsort -integer -index 0 $shifts]

# Place an island near each point of a staggered lattice
set core [$block getCoreArea]
set pitch [to_dbu $spare_pitch]
set pitch [expr {($pitch / $site_width) * $site_width}]
set origins {}
set skipped 0
set shift_y [to_dbu $spare_lattice_shift]
for {set j 0} {[$core yMin] + ($j + 0.5) * $pitch + $shift_y < [$core yMax]} {incr j} {
  set centre_y [expr {[$core yMin] + ($j + 0.5) * $pitch + $shift_y}]
  set y [expr {[$core yMin] + round(($centre_y - $row_height - [$core yMin]) / $row_height) * $row_height}]
  set stagger [expr {$j % 2 == 0 ? 0 : $pitch / 2}]
  for {set i 0} {[$core xMin] + ($i + 0.5) * $pitch + $stagger < [$core xMax]} {incr i} {
    set centre_x [expr {[$core xMin] + ($i + 0.5) * $pitch + $stagger}]
    set x [expr {[$core xMin] + round(($centre_x - $island_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set placed 0
    foreach shift $shifts {
      lassign $shift distance dx dy
      if {[footprint_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        lappend origins [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      incr skipped
    }
  }
}
puts "spares: [llength $origins] islands placed, $skipped lattice points without room"
if {$spare_islands > 0 && [llength $origins] != $spare_islands} {
  error "spares: [llength $origins] islands, the plan has $spare_islands"
}

# Make the islands
# Gates, tie cells and tie nets are dont_touch so that no repair takes or loads them. The flop
# stays free, because the tree builder stops on a dont_touch sink, and it hangs on the core
# clock so that the tree balances it.
set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "spares: no net $spare_clock_net"
}
set made [dict create]
set island 0
foreach origin $origins {
  lassign $origin x y
  set tie [odb::dbInst_create $block $tie_master "spare_${island}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${island}_low"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  foreach cell $packed {
    lassign $cell type n master row offset
    if {$type eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block $master "spare_${island}_${type}_$n"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      dict incr made $type
    }
    set row_y [expr {$y + $row * $row_height}]
    $inst setOrient [row_orient $x $row_y $island_width]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    if {$type ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  dict incr made tie
  incr island
}
global_connect

# Legalize the cells that the islands cover
detailed_placement
check_placement -verbose

# Report
set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
dict for {type count} $made {
  puts "spares: $count $type"
}
puts [format "spares: %d cells in %d islands, %.1f um2" [tcl::mathop::+ {*}[dict values $made]] $island $area]
set island_file [open $::env(STAGE_OUTPUT).islands w]
puts $island_file "# Spare islands of $top: number, south-west corner in um"
set island 0
foreach origin $origins {
  puts $island_file [format "%d %.3f %.3f" $island [expr {double([lindex $origin 0]) / $dbu}] [expr {double([lindex $origin 1]) / $dbu}]]
  incr island
}
close $island_file
save_stage
