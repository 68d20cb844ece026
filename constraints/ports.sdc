# the timing views are written without drivers, which the model would add to every arc
if {![info exists ::handoff_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
