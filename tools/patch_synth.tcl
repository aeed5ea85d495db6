# ECO patch synthesis (gatesyn)

source $::env(FLOW_SETTINGS)
set out $::env(PATCH_DIR)

# Take the spare masters, the flop as its plain twin
# Synthesis maps registers onto plain flops, and the patch takes the spare scan flop for each.
set patch_cells {}
foreach {type master count} $spare_mix {
  if {$type eq "flop"} {
    foreach {plain scan} $scan_flops {
      if {$scan eq $master} {
        set master $plain
      }
    }
  }
  lappend patch_cells $master
}

# Read the spare cells' Vt flavour at the slow corner, every other master barred
# The mapper refuses a library without a buffer, so BUFx2 stays free and the patch check refuses
# any buffer that comes out.
set flavour [lindex [split [lindex $patch_cells 0] _] end]
set libs [lsearch -all -inline [corner_libs SS] *_[dict get {R RVT L LVT SL SLVT} $flavour]_*]
read_liberty {*}$libs
set_dont_use [get_lib_cells *]
unset_dont_use [concat $patch_cells [list BUFx2_ASAP7_75t_$flavour]]
set_thread_count $thread_count

# Read the patch and the new unit of the patched RTL
read_rtl -top $::env(PATCH_TOP) {*}$::env(PATCH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain the patch boundary
read_sdc $::env(PATCH_SDC)

# Build
synthesize
report_checks -path_count 8 > $out/paths.txt

report_cell_usage -flat > $out/cells.txt
write_netlist -flat $out/$::env(PATCH_TOP).v
