# picture of a layout for the README, from LAYOUT_DEF to LAYOUT_PNG
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $def_file

# cells and macros over signal wires, without the grid
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.4 $png_file
