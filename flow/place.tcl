source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan_cells.tcl
source [file dirname [info script]]/keepouts.tcl
source [file dirname [info script]]/port_buffers.tcl
set flow_dir [file dirname [file normalize [info script]]]
set result_dir $::env(PNR_DIR)
set_thread_count 4

read_physical_views
read_slow_corner
read_db $result_dir/floorplan.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set_layer_parasitics
read_sdc $::env(FUNC_SDC)

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
# SLVT stays barred, as in synthesis, because its share of the cells is capped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}

# first placement, for the scan order
global_placement -density $place_density
source $flow_dir/scan_chains.tcl

# port buffers, once the chains have joined scan_in and scan_out; the two
# functional clocks take theirs after the tree is built
buffer_every_port $port_buffer_cell {core_clk hclk}

# The nets between the ports and their buffers are left alone by the
# repairs, which would otherwise put a hold buffer in front of a port buffer
# and later remove both on a setup path (pkt_ready).
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk hclk}} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

set keepouts [lift_keepouts]
detailed_placement
improve_placement
check_placement -verbose
restore_keepouts $keepouts

# placed timing, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $result_dir/place_setup.rpt
report_tns -digits 1 >> $result_dir/place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $result_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $result_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $result_dir/place.odb
write_def $result_dir/place.def
write_verilog $result_dir/place.v
