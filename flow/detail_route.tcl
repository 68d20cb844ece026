source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
set_thread_count 8

read_physical_views
read_corners {slow fast}
# The first pass routes the padded design, and the second routes again
# around the delay cells of the last top-up. The ECO stage's pass does the
# same after its own top-up.
set pass $::env(DETAIL_ROUTE_PASS)
set result_dir [expr {$pass eq "eco" ? $::env(ECO_DIR) : $::env(PNR_DIR)}]
read_db $result_dir/[dict get {first route_hold.odb second route_eco.odb eco eco_shift.odb} $pass]
set block [ord::get_db_block]
set_layer_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# The guides are made again, with the delay cells of the last hold padding.
# Sound wires stay as they are.
file delete -force $result_dir/route_congestion_$pass.rpt
global_route -congestion_report_file $result_dir/route_congestion_$pass.rpt -allow_congestion
if {[file exists $result_dir/route_congestion_$pass.rpt] && [file size $result_dir/route_congestion_$pass.rpt] > 0} {
  error "global route leaves overflow, see route_congestion_$pass.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_antennas -report_file $result_dir/route_antenna_global_$pass.rpt

detailed_route -output_drc $result_dir/route_drc_$pass.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set drc_count 0
if {[file exists $result_dir/route_drc_$pass.rpt]} {
  set report [open $result_dir/route_drc_$pass.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "detailed route: $drc_count violations"
check_antennas -report_file $result_dir/route_antenna_$pass.rpt

report_design_area
if {$pass eq "first"} {
  write_db $result_dir/route_detail.odb
} elseif {$pass eq "eco"} {
  write_db $result_dir/eco.odb
} else {
  write_db $result_dir/route.odb
  write_def $result_dir/route.def
}
