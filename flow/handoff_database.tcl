# Routed database under the release's cell name

source [file dirname [file normalize [info script]]]/common.tcl
set stage_dir $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)

# Read the kit's views
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $kit_dir/lef/$macro.lef
}

# Read the renamed DEF, which holds the signed-off layout
read_def $stage_dir/$name.def
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  error "handoff: the database is named [$block getName], not $name"
}
write_db $stage_dir/$name.odb
puts "handoff: wrote $name.odb with [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
