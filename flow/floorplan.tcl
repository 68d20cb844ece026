source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
set flow_dir [file dirname [file normalize [info script]]]
set result_dir $::env(PNR_DIR)
set_thread_count 4

read_physical_views
read_slow_corner
read_verilog $::env(NETLIST)
link_design onager_dte

# starting utilization
# Flops are counted at the area of the scan flop that replaces them, so that
# the figure holds for the scan netlist.
source $flow_dir/scan_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set scan_master [scan_master_for $master]
    if {$scan_master ne ""} {
      set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/power_grid.tcl
source $flow_dir/bump_sources.tcl
source $flow_dir/scan_swap.tcl

write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
