# Scan chain stitching

source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
source $::env(FLOW_DIR)/scan_units.tcl

# Share the chains out among the domains by flop count, at least one each
set counts [dict create]
dict for {root members} $units {
  set n 0
  foreach unit $members {
    incr n [llength $unit]
  }
  dict set counts $root $n
}
set roots [lsort -command {apply {{a b} {
  upvar counts counts
  expr {[dict get $counts $b] - [dict get $counts $a]}
}}} [dict keys $counts]]
set total [llength $flops]
set chains_of [dict create]
set given 0
foreach root [lrange $roots 1 end] {
  set share [expr {max(1, round($chain_count * [dict get $counts $root] / double($total)))}]
  dict set chains_of $root $share
  incr given $share
}
dict set chains_of [lindex $roots 0] [expr {$chain_count - $given}]

# Order a domain's units along a serpentine over horizontal bands
proc unit_key {unit band} {
  set box [[lindex $unit 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 == 0 ? $x : -$x}]]
}
set band [expr {int($scan_band * $dbu)}]

# Cut each domain's order into chains of equal length and wire them
set chain_file [open $::env(STAGE_OUTPUT).chains w]
puts $chain_file "# Scan chains of $top, in shift order from scan_in to scan_out"
puts $chain_file "# Every stage is an SDFH flop whose QN feeds the next SI, so the data inverts at each stage."
puts $chain_file "# Flops are named as in the netlist, where each name is an escaped identifier."
set chain 0
foreach root $roots {
  set keyed {}
  foreach unit [dict get $units $root] {
    lappend keyed [list [unit_key $unit $band] $unit]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
    lassign [lindex $a 0] ra xa
    lassign [lindex $b 0] rb xb
    expr {$ra != $rb ? $ra - $rb : $xa - $xb}
  }}} $keyed] {
    lappend ordered [lindex $item 1]
  }
  set chains [dict get $chains_of $root]
  set flop_total [dict get $counts $root]
  set per_chain [expr {double($flop_total) / $chains}]
  set piece 0
  set taken 0
  set members {}
  set pieces {}
  foreach unit $ordered {
    lappend members {*}$unit
    incr taken [llength $unit]
    if {$taken >= round(($piece + 1) * $per_chain) && $piece < $chains - 1} {
      lappend pieces $members
      set members {}
      incr piece
    }
  }
  lappend pieces $members
  foreach members $pieces {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $net
    }
    puts $chain_file "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] domain $root length [llength $members]"
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
      puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $out_port connect $net
    puts "scan stitch: chain $chain, [llength $members] flops of $root"
    incr chain
  }
}
close $chain_file

# Drive every scan enable from scan_en through a buffer tree
# Loads are grouped by place, each group gets a buffer at its centre, and the buffers are
# grouped again until one level fits on the port.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
foreach inst $flops {
  lappend loads [$inst findITerm SE]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || [data_source $net] ne [list port $scan_enable_port]} {
      puts "scan stitch: clock gate [$inst getName] SE moved to $scan_enable_port"
    }
    lappend loads $se
  }
}
set old_nets {}
foreach load $loads {
  set net [$load getNet]
  if {$net ne "NULL" && $net ne $scan_enable_net} {
    lappend old_nets [$net getName]
  }
}
set old_nets [lsort -unique $old_nets]
set buffer_master [$db findMaster $scan_buffer]
set level 0
set made 0
while {[llength $loads] > $scan_fanout} {
  set keyed {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set row [expr {[$box yMin] / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? [$box xMin] : -[$box xMin]}] $load]
  }
  set keyed [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
  }}} $keyed]
  set inputs {}
  for {set start 0} {$start < [llength $keyed]} {incr start $scan_fanout} {
    set group [lrange $keyed $start [expr {$start + $scan_fanout - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$made"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$made"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set load [lindex $item 2]
      $load disconnect
      $load connect $net
      set box [[$load getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set n [llength $group]
    $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr made
  }
  set loads $inputs
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $scan_enable_net
}
puts "scan stitch: $made scan enable buffers in $level levels"

# Remove the buffers that drove scan enables before
# The scan enable net itself has the port, so the walk stops there.
set removed [remove_unloaded_buffers $old_nets]
puts "scan stitch: $removed former scan enable buffers removed"
global_connect

# Legalize, so that the buffers and the placed cells leave the banks and the rows' ends
detailed_placement

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage
