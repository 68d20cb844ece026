source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
set result_dir $::env(PNR_DIR)
set_thread_count 8

read_physical_views
read_corners {fast}
read_db $result_dir/final.odb
set_layer_parasitics
set ::clock_tree_built 1
read_spef $result_dir/final.spef
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

proc hold_summary {label pins} {
  set worst 1e9
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0.0} {
      incr failing
    }
  }
  if {$worst >= 1e9} {
    return [format "%-34s %6d %10s %8d" $label [llength $pins] unconstrained $failing]
  }
  return [format "%-34s %6d %10.1f %8d" $label [llength $pins] $worst $failing]
}

# hold in shift at FF on extracted wires
set registers [all_registers -cells -edge_triggered]
set report [open $result_dir/final_shift_timing.rpt w]
puts $report [format "%-34s %6s %10s %8s" endpoints count "worst ps" failing]
puts $report [hold_summary "scan links (SI)" [get_pins -of_objects $registers -filter "name == SI"]]
puts $report [hold_summary "scan outputs" [get_ports scan_out*]]
puts $report [hold_summary "register data pins" [get_pins -of_objects $registers -filter "name == D"]]
puts $report [hold_summary "macro inputs" [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "direction == input && name != clk"]]
close $report
puts [exec cat $result_dir/final_shift_timing.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > $result_dir/final_shift_hold.rpt
