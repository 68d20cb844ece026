source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/keepouts.tcl
set result_dir $::env(PNR_DIR)
set_thread_count 8

read_physical_views
read_corners {slow fast}
read_db $result_dir/cts_padded.odb
set_layer_parasitics

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}
set_wire_rc -clock -layer M5

# func at SS and FF
estimate_parasitics -placement
set keepouts [lift_keepouts]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
restore_keepouts $keepouts

estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1 > $result_dir/cts_clocks.rpt
report_clock_skew -scenes fast -digits 1 >> $result_dir/cts_clocks.rpt
report_worst_slack -max -digits 1 > $result_dir/cts_setup.rpt
report_tns -digits 1 >> $result_dir/cts_setup.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $result_dir/cts_setup.rpt
report_worst_slack -min -digits 1 > $result_dir/cts_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 >> $result_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/cts_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $result_dir/cts.odb
write_def $result_dir/cts.def
