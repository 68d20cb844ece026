source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/keepouts.tcl
set result_dir $::env(PNR_DIR)
set_thread_count 8

read_physical_views
read_corners {slow fast}
read_db $result_dir/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_layer_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}
set_wire_rc -clock -layer M5

# global route
# No capacity derate is set. The supply pads over the macros already count as
# blockages, and a uniform derate would take another quarter of M6 there,
# where no pin needs access and the columns need up to 42% of the tracks.
file delete -force $result_dir/route_congestion.rpt
global_route -congestion_report_file $result_dir/route_congestion.rpt -allow_congestion -verbose
set overflow 0
if {[file exists $result_dir/route_congestion.rpt]} {
  set report [open $result_dir/route_congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}

# M6 over the staging columns
# M6 is the only layer that crosses a macro east-west. Each column is
# reported with the nets whose M6 guides cross its middle, its M6 tracks, and
# the tracks that no supply pad over the macro touches along the whole width.
set layer [[[ord::get_db] getTech] findLayer M6]
set half_keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set track_ys [[$block findTrackGrid $layer] getGridY]
set pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M6"} {
          lappend pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    dict lappend columns "[regsub {\..*} [$inst getName] {}] x=[format %.1f [expr {[$box xMin] / double($dbu)}]]" $box
  }
}
set m6_report [open $result_dir/route_m6.rpt w]
puts $m6_report [format "%-32s %8s %8s %8s %10s %10s" column nets tracks clear "of tracks" "of clear"]
foreach column [lsort -dictionary [dict keys $columns]] {
  set crossing {}
  set tracks 0
  set clear 0
  foreach box [dict get $columns $column] {
    set low_x [$box xMin]
    set high_x [$box xMax]
    set low_y [$box yMin]
    set high_y [$box yMax]
    set middle [expr {($low_x + $high_x) / 2}]
    set mine {}
    foreach pad $pads {
      lassign $pad pad_low_x pad_low_y pad_high_x pad_high_y
      if {$pad_high_x > $low_x && $pad_low_x < $high_x && $pad_high_y > $low_y && $pad_low_y < $high_y} {
        lappend mine $pad
      }
    }
    foreach y $track_ys {
      if {$y < $low_y || $y > $high_y} {
        continue
      }
      incr tracks
      set blocked 0
      foreach pad $mine {
        if {[lindex $pad 3] > $y - $half_keepout && [lindex $pad 1] < $y + $half_keepout} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr clear
      }
    }
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set guide_box [$guide getBox]
        if {[[$guide getLayer] getName] eq "M6" && [$guide_box xMin] <= $middle && [$guide_box xMax] >= $middle
            && [$guide_box yMax] > $low_y && [$guide_box yMin] < $high_y} {
          dict set crossing [$net getName] 1
          break
        }
      }
    }
  }
  set nets [dict size $crossing]
  puts $m6_report [format "%-32s %8d %8d %8d %9.1f%% %9.1f%%" $column $nets $tracks $clear \
    [expr {100.0 * $nets / $tracks}] [expr {100.0 * $nets / max($clear, 1)}]]
}
close $m6_report
puts "M6 over the staging columns:"
puts [exec cat $result_dir/route_m6.rpt]

if {$overflow > 0} {
  write_db $result_dir/route_overflow.odb
  error "global route leaves $overflow gcell edges over capacity, see route_congestion.rpt"
}

# repair on global routes, func at SS and FF
estimate_parasitics -global_routing
set keepouts [lift_keepouts]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $result_dir/route_congestion_repair.rpt
restore_keepouts $keepouts

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $result_dir/route_global.odb
