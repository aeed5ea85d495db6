# Static drop with instance power given per instance

source $::env(FLOW_SETTINGS)

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Set the kit's sheet and via resistances
# No Liberty is read, so that the solver takes only the given instance power. The kit's values
# are in kilohm per um of a minimum-width wire and kilohm per cut. It gives M8 and M9 none, so
# they take M7's, as in the sign-off's drop analysis.
set handle [open $platform_dir/setRC.tcl]
while {[gets $handle line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1e3}]
  }
}
close $handle
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer {M1 V1 M7 M9} {
  puts "ir-scaled: $layer [format %.4g [[$tech findLayer $layer] getResistance]] ohm"
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed each net at its feed points where they are given, else over its block pins on their highest layer
# The solver feeds a net over its pins, so every pin is turned into wire and the feed boxes
# become the net's one pin.
set work $::env(IR_WORK)
foreach net_name {VDD VSS} {
  set points [split [string trim [read [set handle [open $work/$net_name.feeds]]]] "\n"]
  close $handle
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pin_boxes {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend pin_boxes [list [$layer getRoutingLevel] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  set feeds {}
  foreach point $points {
    lassign $point layer x y half
    lappend feeds [list $layer {*}[lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
      [expr {$y + $half}]] {expr {round($value * $dbu)}}]]
  }
  if {$feeds eq ""} {
    set top [tcl::mathfunc::max 0 {*}[lmap box $pin_boxes {lindex $box 0}]]
    foreach box $pin_boxes {
      if {[lindex $box 0] == $top} {
        lappend feeds [lrange $box 1 end]
      }
    }
  }
  if {$feeds eq ""} {
    puts "ir-scaled: $net_name has neither feed points nor block pins"
    exit 1
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed_$net_name]
  }
  set pin [odb::dbBPin_create $port]
  foreach feed $feeds {
    odb::dbBox_create $pin [$tech findLayer [lindex $feed 0]] {*}[lrange $feed 1 end]
  }
  $pin setPlacementStatus FIRM
  puts "ir-scaled: $net_name fed at [llength $feeds] [expr {$points eq "" ? "block pin boxes" : "feed points"}]"
}

# Solve each power set on both rails
foreach case $::env(IR_CASES) {
  set count 0
  set total 0.0
  set handle [open $work/$case.power]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name power
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $power
    incr count
    set total [expr {$total + $power}]
  }
  close $handle
  puts "ir-scaled: $case: $count instances, [format %.3f [expr {$total * 1e3}]] mW"
  foreach net_name {VDD VSS} {
    puts "ir-scaled: $case: solving $net_name"
    analyze_power_grid -net $net_name -voltage_file $work/${case}_$net_name.csv
  }
}
