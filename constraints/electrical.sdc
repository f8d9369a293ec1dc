# Port drivers and loads
# The block's timing views are written without the drivers, because a view would count the driver into every arc.
if {![info exists ::sdc_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Data transition limit
set_max_transition 75 [current_design]
