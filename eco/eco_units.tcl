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
# Put the fill back where no cell of the change stands, and fill the gaps that remain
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
# Write a list, one name a line
proc write_names {path names} {
  set out [open $path w]
  puts -nonewline $out [join $names \n]
  if {[llength $names]} {
    puts $out ""
  }
  close $out
}
