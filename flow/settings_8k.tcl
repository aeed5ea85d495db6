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
# The derivative's hold repair takes the SLVT delay cells, with the other Vts' buffers barred.
set hold_barred_buffers {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}

# Spare cells
# The islands keep out of the boxes that the Benes networks' middle-stage registers took in the
# derivative's first placement, and the lattice on the smaller L holds fewer islands.
set spare_benes_boxes {
  {39.10 132.84 69.71 177.39}
  {103.57 41.58 154.12 64.53}
}
set spare_islands 58
