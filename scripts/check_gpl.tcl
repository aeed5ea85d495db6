# Checks at the end of global placement

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count
set failures 0
proc fail {message} {
  global failures
  puts "check failed: $message"
  incr failures
}
proc pass {message} {
  puts "check passed: $message"
}

# Read the views and the stitched layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Read the constraints and count their warnings
# Any warning while the SDC is read, such as a name that matches nothing, fails the check.
set sdc_log [file rootname $::env(STAGE_INPUT)].check_sdc.log
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
log_end
set warnings {}
foreach line [split [read [set handle [open $sdc_log]]] "\n"] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend warnings $line
  }
}
close $handle
if {[llength $warnings] > 0} {
  foreach line $warnings {
    puts "  $line"
  }
  fail "[llength $warnings] warnings while reading $::env(SDC_FILE)"
} else {
  pass "constraints read without a warning"
}

# Look for unconstrained endpoints and other holes in the constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_log [file rootname $::env(STAGE_INPUT)].check_setup.log
check_setup -verbose > $setup_log
set findings {}
foreach line [split [read [set handle [open $setup_log]]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend findings $line
  }
}
close $handle
if {[llength $findings] > 0} {
  foreach line [lrange $findings 0 40] {
    puts "  $line"
  }
  fail "check_setup -verbose reports [llength $findings] lines"
} else {
  pass "check_setup -verbose is clean, no unconstrained endpoint"
}

# Every supply pin on its net, and each grid whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not connected"
} else {
  pass "every supply pin is on its net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "  $message"
    fail "power grid of $net"
  } else {
    pass "power grid of $net is connected"
  }
}

# Hold the macros to a legal placement
# Only the macros and the row cells placed with them (taps) stay in this session, so that
# check_placement judges the macro placement and not the unlegalized cells.
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr macros
    if {![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro [$inst getName] is off the manufacturing grid"
    }
  } elseif {[$master getName] ne $tap_master} {
    odb::dbInst_destroy $inst
  }
}
if {$macros != $macro_count} {
  fail "$macros macros, expected $macro_count"
}
set placement_log [file rootname $::env(STAGE_INPUT)].check_placement.log
if {[catch {check_placement -verbose -report_file_name $placement_log} message]} {
  puts "  $message"
  fail "check_placement on the macros"
} else {
  pass "check_placement on $macros macros and the taps"
}

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
