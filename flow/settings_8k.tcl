# Brunig-LCM 8 KB derivative flow settings

# The derivative takes the 16 KB block's settings and changes the top, the banks and the outline
source [file join [file dirname [info script]] settings.tcl]

# Design
set top brunig_lcm_8k

# Banks
set macro_master fakeram7_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# Outline
# The notch holds the same operand staging block as beside the 16 KB block, so it keeps its
# 106.75 um and only the arms are sized for the target share. The bounding box moves from the
# 16 KB block's 213.5 um in steps of the M4 and M5 track pitch, so that every notch pin keeps its
# track and its offset from the inner corner. scripts/outline.py derives the size.
set die_width 198.38
set die_height 198.38
set outline_anchor 213.5
set outline_step 0.048

# Hold repair
# The derivative's hold repair takes the SLVT delay cells, with the other Vts' buffers barred, but
# not HB1, whose delay at FF is so small that the repairs after routing added about 1,000 of them
# each: 3,229 hold cells in all, against 1,987 without HB1 on the same netlist.
set hold_barred_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
set hold_delay_cells {HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
# The wr_ inputs of the first layout ended at hold repair's 6 ps setup margin, and the sign-off read
# +8.3 ps at SS against the goal of +10 ps, so the repair keeps 10 ps.
set hold_setup_margin 10
# On the derivative the tree put slot 1's gate on its parent net, 27 ps early at SS for 16 ps at FF.
# That buys hold at FF at a worse rate than an SLVT delay cell, whose delay at FF is 1/1.6 of its
# delay at SS, and cost the slot's wr_ inputs 27 ps of setup. With the bound at 20 ps both gates
# took an SLVT BUFx6f, about 9 ps early at both corners.
set slot_clock_bound 20

# Spare cells
# The islands keep out of the boxes that the Benes networks' middle-stage registers took in the
# derivative's first placement, and the lattice on the smaller L holds fewer islands.
set spare_benes_boxes {
  {39.10 132.84 69.71 177.39}
  {103.57 41.58 154.12 64.53}
}
set spare_islands 58
# The lattice's top row stood 14.5 um under the core's north edge, and a free spare was 31.5 to
# 33.1 um from the northwest corner, over the 30 um reach. Moved 5 um north, every type's reach is
# within 28.2 um and the lattice still holds 58 islands.
set spare_lattice_shift 5.0

# Power grid
# Each bank draws the 16 KB bank's power in half its height, through 29 M4 supply stripes a rail
# instead of 56. With the 16 KB block's bank straps the sign-off read 17.4 mV of VDD drop at bank 7
# (2.48% against 2.4%). Straps every 1.0 um instead of 2.0 um took it to 16.5 mV in the flow's drop
# analysis at the same power, and 0.216 um wide to 16.0 mV; 0.312 um gave 15.9 mV.
set bank_strap_width 0.216
set bank_strap_spacing 0.284
set bank_strap_pitch 1.0
