# Layout picture

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Draw cells, banks and pins without the power grid
# The image is drawn large, because cells narrower than a few pixels are left out, and is
# scaled down afterwards.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
