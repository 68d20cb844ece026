source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/keepouts.tcl
source [file dirname [info script]]/port_buffers.tcl
set result_dir $::env(PNR_DIR)
set_thread_count 8

read_physical_views
read_corners {slow fast}
read_db $result_dir/eco.odb
set block [ord::get_db_block]
set_layer_parasitics

# The pin keep-outs only guided placement, and the placement check reads a
# partial blockage as a full one, so the final layout carries none.
lift_keepouts

# row fill
# Plain fillers only, because decap cells placed after routing can break the
# spacing to the wires above them.
filler_placement $filler_cells
global_connect
check_placement -verbose

check_port_buffers $result_dir/final_port_buffers.rpt {}
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $physical_cells $result_dir/final.v

# parasitics
# The database and the DEF are written first, because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1 > $result_dir/final_timing.rpt
report_tns -digits 1 >> $result_dir/final_timing.rpt
report_worst_slack -min -digits 1 >> $result_dir/final_timing.rpt
report_tns -min -digits 1 >> $result_dir/final_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 >> $result_dir/final_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 >> $result_dir/final_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
