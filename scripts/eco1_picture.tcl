# ECO 1 picture

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

# Show the cells alone, so that the highlighted wires stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# Highlight the new gates and the rerouted nets
set block [ord::get_db_block]
set names [split [string trim $::env(ECO_NETS)] " "]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "picture: no net $name"
    exit 1
  }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach name {eco1_clip_tag eco1_clip_gate} {
  select -type Inst -name $name -highlight 1
}

# Frame the touched nets with a margin of 10 um
set margin 10000
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / 1000.0}}]

# Leave the window even on a failure, since nobody is there to close it
set failed [catch {save_image -area $area -resolution 0.05 $::env(FIGURE)} message]
if {$failed} {
  puts "picture: $message"
  exit 1
}
puts "picture: wrote $::env(FIGURE) over $area um"
exit
