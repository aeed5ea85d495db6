# Scan chains reordered along the clock tree's leaves

# A scan link from a flop on one leaf to a flop on another misses hold by their difference in
# arrival and by the derate on the part of the tree that the two clocks do not share. Before this
# step most hold buffers served such links. Each chain keeps its flops and its ports, but its
# flops are grouped by the leaf net that clocks them, and the groups follow the tree depth first,
# so that consecutive leaves share as much of the tree as the chain allows. At every branch the
# subtree that the clock reaches last comes first, so a link between subtrees never captures
# later than it launches. Within a group the flops follow their nearest neighbour, a
# synchronizer's stages stay together in order, and the chain's last flop stays last.

source $::env(FLOW_DIR)/scan_units.tcl
set order_scene ff

# Loads of a net reached through buffers and inverters alone
proc pass_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend loads [list pin $iterm $current]
      } elseif {[is_pass_through $inst]} {
        set out [[signal_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads [list port $bterm $current]
    }
  }
  return $loads
}

# Scan input of the next flop behind a net, with the net that it hangs on
proc next_scan_input {net} {
  foreach load [pass_loads $net] {
    lassign $load kind term on_net
    if {$kind eq "pin" && [[$term getMTerm] getName] eq "SI"} {
      return [list $term $on_net]
    }
  }
  return {}
}

# Point where a net's path to a port leaves it: the port itself or a cell input
proc tail_point {net port_name} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_pass_through $inst]} {
      continue
    }
    set out [[signal_output $inst] getNet]
    if {$out ne "NULL"} {
      foreach load [pass_loads $out] {
        lassign $load kind term
        if {$kind eq "port" && [$term getName] eq $port_name} {
          return $iterm
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return $bterm
    }
  }
  return NULL
}

# Tree above a leaf net, from the root down to the leaf's driver
# The walk goes up through buffers, inverters and clock gates, and stops at a port or at the
# cell that muxes the ring domain's clock.
proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_pass_through $inst]} {
      set net [[signal_input $inst] getNet]
    } else {
      break
    }
  }
  return $path
}

# Arrival at a tree cell's output, kept once found
proc node_arrival {inst} {
  global node_arrivals order_scene
  set name [$inst getName]
  if {![info exists node_arrivals($name)]} {
    set pin [signal_output $inst]
    set text ""
    with_output_to_variable text {report_arrival -scene $order_scene -digits 2 [get_pins "$name/[[$pin getMTerm] getName]"]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "scan order: no clock arrival at $name"
    }
    set node_arrivals($name) [expr {($early + $late) / 2.0}]
  }
  return $node_arrivals($name)
}

# Depth-first order of two leaves: at the first cell where their paths part, the later first
proc compare_leaves {a b} {
  global leaf_paths
  set path_a $leaf_paths($a)
  set path_b $leaf_paths($b)
  set depth [expr {min([llength $path_a], [llength $path_b])}]
  for {set i 0} {$i < $depth} {incr i} {
    set node_a [lindex $path_a $i]
    set node_b [lindex $path_b $i]
    if {$node_a ne $node_b} {
      set difference [expr {[node_arrival $node_b] - [node_arrival $node_a]}]
      if {$difference != 0} {
        return [expr {$difference > 0 ? 1 : -1}]
      }
      return [string compare [$node_a getName] [$node_b getName]]
    }
  }
  return [expr {[llength $path_a] - [llength $path_b]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Trace the chains as stitched
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  set head [next_scan_input [$in_port getNet]]
  if {$head eq ""} {
    error "scan order: scan_in\[$chain\] reaches no scan input"
  }
  lassign $head head_pin head_net
  set members {}
  set seen [dict create]
  set inst [$head_pin getInst]
  while {1} {
    if {[dict exists $seen [$inst getName]]} {
      error "scan order: chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend members $inst
    set qn [[$inst findITerm QN] getNet]
    set next [next_scan_input $qn]
    if {$next eq ""} {
      break
    }
    set inst [[lindex $next 0] getInst]
  }
  set tail [tail_point [[$inst findITerm QN] getNet] $out_name]
  if {$tail eq "NULL"} {
    error "scan order: chain $chain ends on [$inst getName], which does not reach $out_name"
  }
  lappend chains [list $chain $head_net $tail $members]
}

# Reorder and stitch again
set chain_file [open $::env(STAGE_OUTPUT).chains w]
puts $chain_file "# Scan chains of $top, in shift order from scan_in to scan_out, ordered along the clock tree"
puts $chain_file "# Every stage is an SDFH flop whose QN feeds the next SI, so the data inverts at each stage."
puts $chain_file "# Flops are named as in the netlist, where each name is an escaped identifier."
set orphans {}
foreach item $chains {
  lassign $item chain head_net tail members
  set root $domain([[lindex $members 0] getName])

  # Group the chain's units by leaf net, all but the one that ends the chain
  # The stitch step chose each chain's last flop, which is never a synchronizer's first stage
  # and which the sign-off configuration names where it ends a chain of the ring domain.
  set last_unit {}
  set in_chain [dict create]
  foreach inst $members {
    dict set in_chain [$inst getName] 1
  }
  set groups [dict create]
  foreach inst $members {
    set name [$inst getName]
    if {[info exists followed($name)]} {
      continue
    }
    set unit [list $inst]
    set stage $name
    while {[dict exists $follower $stage] && [dict exists $in_chain [[dict get $follower $stage] getName]]} {
      set next [dict get $follower $stage]
      lappend unit $next
      set stage [$next getName]
    }
    if {[lindex $unit end] eq [lindex $members end]} {
      set last_unit $unit
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $unit
  }
  foreach leaf [dict keys $groups] {
    set leaf_paths($leaf) [tree_path [$block findNet $leaf]]
  }

  # Leaves in depth-first order of the tree
  set position [location [lindex $members 0]]
  set ordered {}
  set links_between 0
  foreach leaf [lsort -command compare_leaves [dict keys $groups]] {
    set units [dict get $groups $leaf]
    incr links_between

    # Nearest neighbour within the group
    while {[llength $units] > 0} {
      set pick 0
      set pick_distance 1e30
      for {set i 0} {$i < [llength $units]} {incr i} {
        set d [distance $position [location [lindex [lindex $units $i] 0]]]
        if {$d < $pick_distance} {
          set pick $i
          set pick_distance $d
        }
      }
      set unit [lindex $units $pick]
      set units [lreplace $units $pick $pick]
      lappend ordered {*}$unit
      set position [location [lindex $unit end]]
    }
  }
  lappend ordered {*}$last_unit
  if {[llength $ordered] != [llength $members]} {
    error "scan order: chain $chain has [llength $members] flops but [llength $ordered] were ordered"
  }

  # Stitch in the new order
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      lappend orphans [$old getName]
    }
    $si disconnect
  }
  set net $head_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set old_tail_net [$tail getNet]
  if {$old_tail_net ne $net} {
    $tail disconnect
    $tail connect $net
    lappend orphans [$old_tail_net getName]
  }

  puts $chain_file "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] domain $root length [llength $ordered]"
  foreach inst $ordered {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts [format "scan order: chain %d, %d flops on %d leaves, ended on %s" \
    $chain [llength $ordered] $links_between [[lindex $ordered end] getName]]
}
close $chain_file

# Remove buffers and inverters left without loads
set removed [remove_unloaded_buffers [lsort -unique $orphans]]
puts "scan order: $removed buffers without loads removed"
