# Broken copy of a layout for the checks' own tests

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

switch $::env(BREAK) {
  macro {
    # Push the second bank onto the first
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro_master} {
        lappend banks $inst
      }
    }
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
    set first [[lindex $banks 0] getBBox]
    set second [lindex $banks 1]
    $second setPlacementStatus PLACED
    $second setLocation [expr {[$first xMin] + 5001}] [$first yMin]
    $second setPlacementStatus LOCKED
    puts "broken: [$second getName] moved onto [[lindex $banks 0] getName]"
  }
  supply {
    # Take one flop's VDD pin off its net
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "broken: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
}
write_db $::env(BROKEN_OUTPUT)
