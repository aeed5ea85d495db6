# ECO: patch on the spare cells, by connection alone

source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_DIR)/eco_units.tcl
source $::env(ECO_EDITS)

# Keep the cells, their places and the pins of every net
lassign [snapshot] before pins_before

# Apply the connections
# Only nets of the patch may be created. A pin that is on a net leaves it first. The spares and
# their tie nets are dont_touch, which is lifted for the edit and set again after it.
set created 0
set moved 0
set held {}
foreach edit $eco_edits {
  lassign $edit kind inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match $::env(ECO_NET_PREFIX)* $net_name]} {
      error "eco: no net $net_name in the release database"
    }
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr moved
  }
  $iterm connect $net
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: [llength $eco_edits] connections, $created patch nets created, $moved pins moved off their nets"

# Check that every used spare left its tie net whole
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} $name -> island type] || $type eq "tie"} {
    continue
  }
  set tied 0
  set connected 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$net getName] eq "spare_${island}_low"} {
      incr tied
    } else {
      incr connected
    }
  }
  if {$connected && $tied} {
    error "eco: $name has pins both on its tie net and on patch nets"
  }
  if {$connected} {
    lappend used $name
  }
}
puts "eco: [llength $used] spares used"

# Check that nothing but connections changed
lassign [snapshot] after pins_after
if {[dict size $after] != [dict size $before]} {
  error "eco: [expr {[dict size $after] - [dict size $before]}] cells added or removed"
}
dict for {name cell} $before {
  if {[dict get $after $name] ne $cell} {
    error "eco: $name changed master, place or orientation"
  }
}

# Report the replaced release gates
# A release gate whose output net has lost every load stays in place with an open output.
set open_outputs {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net isSpecial]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads == 0 && [dict exists $pins_before [$net getName]] && [llength [dict get $pins_before [$net getName]]] > 1} {
      lappend open_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "eco: [llength $open_outputs] release gates left with an open output: [join $open_outputs {, }]"

# Write the nets whose pins changed, and what each gained and lost
set touched [changed_nets $pins_before]
write_names $::env(STAGE_OUTPUT).touched $touched
set report [open $::env(STAGE_OUTPUT).touched.rpt w]
puts $report "# Nets whose pins changed: class, pins gained, pins lost"
foreach name $touched {
  set net [$block findNet $name]
  set before_ids [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set after_ids [lmap iterm [$net getITerms] {$iterm getId}]
  set gained {}
  set lost {}
  foreach iterm [$net getITerms] {
    if {[$iterm getId] ni $before_ids} {
      lappend gained [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach id $before_ids {
    if {$id ni $after_ids} {
      set iterm [odb::dbITerm_getITerm $block $id]
      lappend lost [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[string match $::env(ECO_NET_PREFIX)* $name]} {
    set class patch
  } elseif {[regexp {^spare_\d+_low$} $name]} {
    set class tie
  } else {
    set class release
  }
  puts $report "$name $class gained [join $gained ,] lost [join $lost ,]"
}
close $report
write_names $::env(STAGE_OUTPUT).used $used
write_names $::env(STAGE_OUTPUT).open $open_outputs
puts "eco: [llength $touched] nets with changed pins"
save_stage
