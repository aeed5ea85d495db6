# Scan flops, clock domains and synchronizer units

# Driver and loads of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A cell with one signal input and one output passes a signal through unchanged in time
proc is_pass_through {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Clock root of a clock net, through buffers, inverters and clock gates
# The root is a clock port or the cell that muxes clocks, so each register behind the ring
# domain's clock mux shares one root.
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_pass_through $inst]} {
      set net [[signal_input $inst] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Source of a data net behind buffers and inverters: a port name or a driving instance
proc data_source {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    if {[is_pass_through $inst]} {
      set net [[signal_input $inst] getNet]
    } else {
      return [list inst $inst]
    }
  }
}

# Scan flops reached from a net through buffers and inverters alone
proc flops_fed_by {net} {
  global is_scan_flop
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists is_scan_flop([$inst getName])] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_pass_through $inst]} {
        set out [[signal_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# Remove buffers and inverters left without loads, walking back from the named nets
proc remove_unloaded_buffers {names} {
  global block
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    set loads_left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads_left
      }
    }
    if {$loads_left > 0 || $driver eq "NULL" || ![is_pass_through [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input_net [[signal_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend names [$input_net getName]
    }
  }
  return $removed
}

proc prefix_of {name} {
  set cut [string last . $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Collect the scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set is_scan_flop([$inst getName]) 1
  }
}
foreach inst $flops {
  set domain([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
}

# Find synchronizer stages
# A first stage takes its D, through buffers and inverters alone, from an asynchronous input or
# from a register of another domain. The stages that follow in the same wrapper (same name
# prefix) are chained right behind it, so no chain ends on a first stage.
set follower [dict create]
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set crossing 0
  if {$kind eq "port" && $source in $async_inputs} {
    set crossing 1
  } elseif {$kind eq "inst" && [info exists is_scan_flop([$source getName])]
            && $domain([$source getName]) ne $domain($name)} {
    set crossing 1
  }
  if {!$crossing} {
    continue
  }
  lappend first_stages $inst
  set stage $inst
  while {1} {
    set qn [[$stage findITerm QN] getNet]
    if {$qn eq "NULL"} {
      break
    }
    set next {}
    foreach candidate [flops_fed_by $qn] {
      if {[prefix_of [$candidate getName]] eq [prefix_of $name] && $domain([$candidate getName]) eq $domain($name)} {
        lappend next $candidate
      }
    }
    if {[llength $next] != 1} {
      break
    }
    dict set follower [$stage getName] [lindex $next 0]
    set followed([[lindex $next 0] getName]) 1
    set stage [lindex $next 0]
  }
  if {![dict exists $follower $name]} {
    puts "scan stitch: warning: $name takes a crossing but feeds no second stage"
  }
}

# Group flops into units that stay together, a synchronizer's stages in order
set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[info exists followed($name)]} {
    continue
  }
  set members [list $inst]
  set stage $name
  while {[dict exists $follower $stage]} {
    set next [dict get $follower $stage]
    lappend members $next
    set stage [$next getName]
  }
  dict lappend units $domain($name) $members
}
foreach first $first_stages {
  set members [list [$first getName]]
  set stage [$first getName]
  while {[dict exists $follower $stage]} {
    set stage [[dict get $follower $stage] getName]
    lappend members $stage
  }
  puts "scan stitch: synchronizer [join $members { -> }] ($domain([$first getName]))"
}

