# Taps and row cuts

# Cut the rows around the banks and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tap row pieces that tapcell left without a tap
# Short rows beside macros have been left untapped on this platform, and the pin channels hold
# such rows, so any piece without a tap gets one in its middle.
set tap [[ord::get_db] findMaster $tap_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps added in untapped row pieces: $added"
