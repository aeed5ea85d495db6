# Static drop with instance power given per instance

source $::env(FLOW_DIR)/settings.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_def $::env(IR_DEF)

# Use the kit's layer resistances, with the flow's values for M8 and M9, which the kit leaves out
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each power set on both rails
set work $::env(IR_WORK)
foreach case $::env(IR_CASES) {
  set count 0
  set total 0.0
  set handle [open $work/$case.power]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name power
    set_pdnsim_inst_power -inst $name -power $power
    incr count
    set total [expr {$total + $power}]
  }
  close $handle
  puts "ir-scaled: $case: $count instances, [format %.3f [expr {$total * 1e3}]] mW"
  foreach net {VDD VSS} {
    puts "ir-scaled: $case: solving $net"
    analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/${case}_$net.csv
  }
}
