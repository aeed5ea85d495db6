# Hold buffers by endpoint class

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set prefix $::env(HOLD_PREFIX)

proc is_hold {inst} {
  global prefix
  return [string match "${prefix}*" [$inst getName]]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back through hold buffers to the driver that is not one
proc source_of {inst} {
  set seen 0
  while {[is_hold $inst] && $seen < 200} {
    set net [[single_input $inst] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list port [[lindex $bterms 0] getName]]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    incr seen
  }
  return [list inst $inst]
}

# Walk forward through hold buffers to the pins that are not one
proc sinks_of {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [[single_output $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}

# Clock domain of a register, by the root of its clock pin
proc clock_root {inst} {
  set clock_pin NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "NULL"} {
    return none
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {[string match *clock_mux* [$cell getName]]} {
      return ring_clk
    }
    set next NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return none
}

# First register or port behind a cell, forward or backward through logic
proc is_register {inst} {
  global macro_master
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getName] eq $macro_master}]
}

proc register_beyond {inst direction} {
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 5000} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set wanted [expr {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]

      # Stop only at a port that starts or ends the path. An output port's net can feed logic
      # back inside the block (the ring node's out_data registers hold through ring_out_data),
      # and that path starts at the register behind the port, not at the port.
      foreach bterm [$net getBTerms] {
        set input_port [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input_port == ($direction eq "backward")} {
          return [list port [$bterm getName]]
        }
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set far [expr {$direction eq "forward" ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {!$far || [dict exists $seen [$other_inst getName]]} {
          continue
        }
        dict set seen [$other_inst getName] 1
        if {[is_register $other_inst]} {
          return [list inst $other_inst]
        }
        lappend queue $other_inst
      }
    }
  }
  return [list none ""]
}

proc domain_of {kind object} {
  if {$kind eq "port"} {
    return "port"
  }
  if {$kind ne "inst"} {
    return none
  }
  return [clock_root $object]
}

# Sort every hold buffer by the pins that it serves
set classes [dict create]
set counted 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr counted
  lassign [source_of $inst] source_kind source
  if {$source_kind eq "inst" && ![is_register $source]} {
    lassign [register_beyond $source backward] source_kind source
  }
  lassign [lindex [sinks_of $inst] 0] sink_kind sink_object
  set sink_pin ""
  if {$sink_kind eq "pin"} {
    set sink_pin [[$sink_object getMTerm] getName]
    set sink_object [$sink_object getInst]
    if {![is_register $sink_object]} {
      set sink_pin ""
      lassign [register_beyond $sink_object forward] sink_kind sink_object
    } else {
      set sink_kind inst
    }
  }
  if {$sink_kind eq "port"} {
    set class "output port"
  } elseif {$sink_kind eq "inst" && [[$sink_object getMaster] getName] eq $macro_master} {
    set class "bank input"
  } elseif {$source_kind eq "port"} {
    if {[string match scan_in* $source]} {
      set class "scan input port"
    } else {
      set class "input port [lindex [split $source _] 0]_"
    }
  } elseif {$sink_pin eq "SI"} {
    set launch_leaf [[$source findITerm CLK] getNet]
    set capture_leaf [[$sink_object findITerm CLK] getNet]
    set class [expr {$launch_leaf eq $capture_leaf ? "scan link within a leaf" : "scan link between leaves"}]
  } elseif {$sink_kind eq "inst" && [string match ICG* [[$sink_object getMaster] getName]]} {
    set class "clock gate enable"
  } elseif {$sink_kind eq "inst" && $source_kind eq "inst"} {
    set launch [domain_of inst $source]
    set capture [domain_of inst $sink_object]
    if {$launch ne $capture} {
      set class "register path from $launch to $capture"
    } elseif {[[$source getMaster] getName] eq $macro_master} {
      set class "bank output to register"
    } else {
      set class "register path within $capture"
    }
  } else {
    set class "other"
  }
  dict incr classes $class
}

puts "hold buffers: $counted instances named ${prefix}*"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "hold class: %-40s %6d" $class $count]
}
if {$counted == 0} {
  puts "hold buffers: none found"
  exit 1
}

# Hold the counts to the release's goals
set failed 0
set wr_count [expr {[dict exists $classes "input port wr_"] ? [dict get $classes "input port wr_"] : 0}]
foreach {name count limit} [list "input port wr_" $wr_count $::env(HOLD_WR_MAX) "all classes" $counted $::env(HOLD_ALL_MAX)] {
  set verdict [expr {$count <= $limit ? "pass" : "fail"}]
  puts [format "hold goal: %s %d (at most %d): %s" $name $count $limit $verdict]
  if {$verdict eq "fail"} {
    set failed 1
  }
}
exit $failed
