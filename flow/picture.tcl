# Layout picture

source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Show cells, banks and pins, with the power grid above M5 left out
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
