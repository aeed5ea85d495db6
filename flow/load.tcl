# Libraries and design of one stage

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

# Read the views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# Read the slow corner alone up to placement, every corner from the clock tree on
if {[info exists timing_scenes] && $timing_scenes} {
  define_corners {*}[lmap corner $timing_corners {string tolower $corner}]
  foreach corner $timing_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
} else {
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
}

# Read the design
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $top
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Read the functional constraints, and the shift mode's where every corner is loaded
# The corners of define_corners belong to the first mode, func. The shift mode gets a scene
# of its own at each corner, so that hold repair sees the shift and capture paths.
proc read_constraints {} {
  global timing_scenes timing_corners
  if {[info exists timing_scenes] && $timing_scenes} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    if {![info exists ::shift_scenes]} {
      foreach corner $timing_corners {
        define_scene shift_[string tolower $corner] -mode shift -liberty [corner_libs $corner]
      }
      set ::shift_scenes 1
    }
    set_mode func
  } else {
    read_sdc $::env(SDC_FILE)
  }
}
read_constraints

# Set wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Repair hold with the kit's delay cells as well
# The dont-use list bars every *xp* cell, which takes the HB delay cells out too. Hold repair alone
# may use them, since one HB4 gives as much delay as two or three small buffers. The buffers of the
# other Vts are barred meanwhile, or the repair takes those instead.
proc repair_hold {margin} {
  global hold_delay_cells hold_barred_buffers hold_setup_margin
  unset_dont_use [get_lib_cells $hold_delay_cells]
  if {$hold_barred_buffers ne {}} {
    set_dont_use [get_lib_cells $hold_barred_buffers]
  }
  repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin
  if {$hold_barred_buffers ne {}} {
    unset_dont_use [get_lib_cells $hold_barred_buffers]
  }
  set_dont_use [get_lib_cells $hold_delay_cells]
}

# Find the one instance whose name matches a pattern
proc find_instance {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Save the stage's database, its DEF and its netlist
proc save_stage {} {
  write_db $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
  write_verilog $::env(STAGE_OUTPUT).v
}
