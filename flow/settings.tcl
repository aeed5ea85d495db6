# Brunig-LCM flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set vt_tags {RVT LVT SLVT}
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Liberty of one corner (SS, FF or TT), macro view last
proc corner_libs {corner} {
  global platform_dir vt_tags macro_lib
  set dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt $vt_tags {
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $macro_lib
  return $libs
}

# Timing corners from the clock tree on, setup at SS and hold at FF
set timing_corners {SS FF TT}

# Design
# Instance patterns in these settings begin with *, so that they also match inside a top that
# holds the block as an instance.
set top brunig_lcm
set scan_enable_port scan_en
set thread_count 8

# Synthesis
# Flops are limited to DFFHQNx1..x3, the cells with a scan twin, and never SLVT. Scan flops come
# in by the swap after the floorplan, and clock gates only where the RTL instantiates them.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_SL
}
set keep_cells {ICGx*_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R}

# Outline
# An L, the bounding box less a northeast notch of a quarter of its area. scripts/outline.py
# derives these numbers from the synthesized area, for cells and macros at the target share.
set die_width 213.5
set die_height 213.5
set notch_width 106.75
set notch_height 106.75
set target_utilization 0.48

# Core margin is a common multiple of the row height (0.27) and the M4 pitch (0.048), so that the
# macros, flush with the core's south edge, put their M4 pins on track.
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_rule 30.0

# Macro row
set macro_channel 10.0
set macro_halo 1.0
set macro_count 8

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 3.0
set notch_pin_inset 0.072
# The notch pins are spread as on this die and move with the notch's inner corner
set pin_reference_width 213.5
set pin_reference_height 213.5

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# Offsets count from the core's southwest corner to the first strap's centre line.
# Most of the drop builds in M5 to M9, where the current spreads out from twelve bumps: with
# those layers made ideal in the drop analysis, the average drop fell by two thirds, and by a
# sixth with the M1 rails ideal. M8 and M9 straps of 1 um and more must stand 1 um apart, so the
# mesh is made of 0.46 um straps 0.04 um apart, which gives each rail 46% of the layer where
# 1.5 um straps every 5 um gave it 30%. M7 straps stand every 5.4 um, M2 rails double the M1
# rails, and M5 straps stand every 2.7 um a rail, which leaves about six in seven M5 tracks to
# signals.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 1.23
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 2.412
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 2.156
set m7_strap_pitch 5.4
set m7_strap_offset 1.0
set mesh_width 0.46
set mesh_spacing 0.04
set mesh_pitch 1.0
set mesh_offset 0.25
set mesh_notch_clearance 1.0
set bank_strap_width 0.12
set bank_strap_spacing 0.88
set bank_strap_pitch 2.0
set bank_strap_offset 0.5
# The platform gives M8 and M9 no resistance, which stops drop analysis in the flow
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# Placement
set place_density 0.62
set place_padding 1

# Scan
set chain_count 16
set scan_band 4.0
set async_inputs {rst_n ring_rst_n}
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24

# Clock tree
# The platform's clock wire estimate is 51 ohm/um, where M5 has 19, so the tree is sized on M5.
set clock_wire_layer M5
set clock_max_skew 50
# Leaves are sized to a 65 ps slew at SS, which reads about 45 ps at TT. A 45 ps target there took
# up to two more levels and 31 more buffers, for 0.33 mW more clock power on the workload.
set clock_max_slew 65
# The tree is built of SLVT buffers. At 833 ps the port paths pay the 5% derates on the whole tree,
# with no common part, and the RVT tree's 337 ps of mean latency at SS left the wr_ inputs too
# little room between setup at SS and hold at FF. LVT buffers took the mean to 278 ps at SS and
# 162 ps at FF on the same placement, and hold at FF in the shift mode from -12.9 to -0.3 ps
# after global routing, with setup unchanged. The wr_ inputs still kept only 5 ps of hold at FF in
# the shift mode with 8 ps of setup at SS after routing, so the tree takes SLVT buffers.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set bank_clock_pin clk
# The write skid slots are clocked this far before the registers' mean arrival at FF and SS, and
# never further than the bound at SS, which keeps them inside the sign-off's bound for port
# registers. A wr_ input's setup at SS and hold at FF share one window, and a picosecond of clock
# moves hold at FF by about 0.6 ps, where a delay cell moves it by 1/2.3 of its delay at SS, so an
# early clock widens the window. At the mean the slots ended about 12 ps late after routing, and
# hold in the shift mode at FF kept 1 to 3 ps on the tightest inputs.
set slot_clock_offset -15
set slot_gates {*u_write_port.u_slot0_gate.u_icg *u_write_port.u_slot1_gate.u_icg}
set slot_clock_bound 35
set slot_clock_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
# The write port's handshake registers are moved later on the tree when they are clocked more
# than the slack ahead of the mean at SS, never past the bound after it at FF.
# The ready register drives wr_ready too, whose output budget a later clock would cut, so it stays.
set handshake_registers {*u_write_port.valid0* *u_write_port.valid1* *u_write_port.write_pointer*}
set handshake_clock_slack 8
set handshake_clock_bound 10
set handshake_clock_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Hold is repaired to 14 ps at the tree and global route and to 12 ps on the routed design, so
# that sign-off reads at least 10 ps at FF. A block's hold reads a few ps worse in the chip's
# flat timing than alone.
# Setup repair aims this far past zero, since the sign-off's extraction differs from the flow's
# by several ps either way.
set setup_margin 5
set hold_margin 14
# The routed design is repaired to the same hold margin as the tree and the global route.
set eco_hold_margin 14
# Hold repair keeps this much setup slack, so that the hold buffers on the wr_ inputs leave the
# write slots a margin at SS. The sign-off read the wr_ inputs' setup about 4 ps above the flow's
# figure on the routed layout of 4a39c5c.
set hold_setup_margin 6
# Hold repair may use these delay cells besides the buffers. They are SLVT, since their delay at SS
# is 1.6 times that at FF in the kit's tables against 1.85 for RVT, so each picosecond of hold at FF
# costs a wr_ input less of its setup at SS.
set hold_delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
# Hold repair takes its buffers from the highest Vt that has any free, so it chose RVT BUFx2 and
# BUFx4 on every path of release 1.5 and no delay cell. Buffers named here are barred while it runs:
# with the RVT and LVT buffers barred, the tree stage took 863 SLVT delay cells where it had taken
# 1,394 buffers, and kept 9 ps more setup at SS for the same hold. Release 1.5 keeps its layout, so
# the 16 KB block bars none.
set hold_barred_buffers {}

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Spare cells
# One island: type, master and count. Each island ties every spare input to its own tie cell.
set spare_mix {
  inv   INVx1_ASAP7_75t_R   3
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2  NOR2x1_ASAP7_75t_R  3
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  flop  SDFHx1_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock_net clk
# Islands stand on a staggered lattice of 70 rows by 350 sites, in two rows of at most 3.3 um
set spare_pitch 18.9
# The lattice's rows count from the core's south edge, moved north by this much
set spare_lattice_shift 0.0
set spare_island_width 3.3
set spare_shift_limit 4.7
set spare_clearance 1.0
# Islands keep out of the Benes networks' middle-stage registers, in the boxes that those registers
# took in release 1.3's layout. The boxes are fixed, since at 833 ps the placed boxes moved by a
# few um and the lattice then held 66 or 68 islands.
set spare_benes_registers {*u_scatter.r2* *u_gather.r2*}
set spare_benes_boxes {
  {40.01 147.42 72.85 177.66}
  {108.92 57.78 156.76 84.24}
}
set spare_islands 67
