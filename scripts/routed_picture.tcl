# Routed layout picture

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

# Show the signal and clock wires over the cells, without the power grid and the fill
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# Frame the die
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]

# Leave the window even on a failure, since nobody is there to close it
set failed [catch {save_image -area $area -resolution 0.25 $::env(FIGURE)} message]
if {$failed} {
  puts "picture: $message"
  exit 1
}
puts "picture: wrote $::env(FIGURE)"
exit
