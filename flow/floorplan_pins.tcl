# Pin placement

# Expand port patterns in the order given, bits in ascending order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Nearest track of a layer to a coordinate in microns
proc on_track {layer axis coord} {
  global block dbu
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set k [expr {round(($coord * $dbu - $origin) / double($step))}]
  return [expr {($origin + $k * $step) / double($dbu)}]
}

# Spread ports evenly along one edge, the first at from
# An edge is the line x = at (pins run along y) or y = at (pins run along x). The pin lies on the
# side of the die given by inward, +1 or -1, and each snapped position moves by shift along the edge.
proc place_row {ports axis at inward from to {inset 0.0} {shift 0.0}} {
  global pin_layer_horizontal pin_layer_vertical pin_length
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set centre [expr {$at + $inward * ($inset + $pin_length / 2.0)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    if {$axis eq "y"} {
      set layer $pin_layer_horizontal
      set location [list $centre [expr {[on_track $layer y $along] + $shift}]]
      set size [list $pin_length 0.024]
    } else {
      set layer $pin_layer_vertical
      set location [list [expr {[on_track $layer x $along] + $shift}] $centre]
      set size [list 0.024 $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

set pin_length 0.5
set top_y [expr {$die_height - $pin_edge_margin}]
set middle_y [expr {$die_height / 2.0}]

# West edge, write request in the upper part
place_row [ports_of {wr_valid wr_ready wr_tensor* wr_view* wr_n* wr_c* wr_h* wr_w* wr_data*}] \
  y 0 1 $top_y [expr {0.56 * $die_height}]

# West edge, clock and reset in the middle
place_row [ports_of {clk rst_n}] y 0 1 [expr {$middle_y + 1.0}] [expr {$middle_y - 1.0}]

# West edge, read request in the lower part
place_row [ports_of {rq_valid rq_ready rq_tensor* rq_view* rq_n* rq_c* rq_h* rq_w*}] \
  y 0 1 [expr {0.44 * $die_height}] [expr {0.26 * $die_height}]

# West edge, scan in the lowest part
place_row [ports_of {scan_mode scan_en scan_in* scan_out*}] \
  y 0 1 [expr {0.22 * $die_height}] $pin_edge_margin

# South edge, ring in the corner west of the banks
set bank_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
place_row [ports_of {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] \
  x 0 1 $pin_edge_margin [expr {$bank_west - $pin_edge_margin}]

# Notch, handshake at the inner corner and elements 0 to 15 along the horizontal inner edge
# The router's checker takes the notch for an obstruction, so a pin that touches an inner edge
# is a short there. The notch pins stand back from the edge by the space that M4 and M5 keep
# to a wide shape. They are spread and snapped as on the reference die and then moved with the
# inner corner, a whole number of tracks, so that every notch pin keeps its offset from the
# corner. Spread on the smaller die itself, a pin that falls halfway between two tracks can
# round the other way.
set corner_gap 1.0
set reference_inner_x [expr {$pin_reference_width - $notch_width}]
set reference_inner_y [expr {$pin_reference_height - $notch_height}]
set horizontal_ports [concat [ports_of {rd_valid rd_ready rd_error}] [lrange [ports_of {rd_data*}] 0 255]]
place_row $horizontal_ports x $inner_y -1 [expr {$reference_inner_x + $corner_gap}] \
  [expr {$pin_reference_width - $pin_edge_margin}] $notch_pin_inset [expr {$inner_x - $reference_inner_x}]

# Notch, elements 16 to 31 along the vertical inner edge
place_row [lrange [ports_of {rd_data*}] 256 511] y $inner_x -1 [expr {$reference_inner_y + $corner_gap}] \
  [expr {$pin_reference_height - $pin_edge_margin}] $notch_pin_inset [expr {$inner_y - $reference_inner_y}]
