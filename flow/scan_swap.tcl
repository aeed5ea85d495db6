# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

# Swap each flop for its scan twin
# dbInst swapMaster refuses masters with more pins, so each flop is made anew under its own
# name and takes over the nets of D, CLK and QN. SE and SI stay open until the chains are
# stitched after global placement.
set db [ord::get_db]
set twins [dict create {*}$scan_flops]
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set twin [$db findMaster [dict get $twins $old_master]]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  dict incr swapped $old_master
}
global_connect

# Report
set total 0
dict for {master count} $swapped {
  puts "scan swap: $count $master -> [dict get $twins $master]"
  incr total $count
}
puts "scan swap: $total flops"
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]
      && [$master getType] ne "BLOCK"} {
    puts "scan swap: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
save_stage
