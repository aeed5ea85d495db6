# Bank row

# Find the banks by master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != $macro_count} {
  error "found [llength $banks] instances of $macro_master, expected $macro_count"
}
set banks [lsort -dictionary $banks]

# Lay out the pairs from the east core edge
# A pair is MY then R0 around a shared pin channel, and pairs stand back to back, so the
# row ends flush with the east core edge and leaves the southwest corner free.
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set pair_count [expr {$macro_count / 2}]
set x [expr {$core_east - $pair_count * (2 * $macro_width + $macro_channel)}]
set index 0
foreach name $banks {
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $core_south]] -orientation $orient
  set x [expr {$x + $macro_width + ($index % 2 == 0 ? $macro_channel : 0.0)}]
  incr index
}
