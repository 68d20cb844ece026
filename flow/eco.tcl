source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/keepouts.tcl
set result_dir $::env(PNR_DIR)
set eco_dir $::env(ECO_DIR)
set_thread_count 8

read_physical_views
read_corners {slow fast}
read_db $result_dir/route.odb
set block [ord::get_db_block]
set_layer_parasitics
set ::clock_tree_built 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
# The repair may swap to SLVT, which the earlier stages keep for the chain
# heads, since the layout uses well under 1% of the 32% it may have.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* *_ASAP7_75t_SRAM}

# extracted wires, read for each corner
proc extract_routes {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::eco_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/$name.spef
  }
}

proc func_slack {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The constraints follow the parasitics, so that the port budgets' reference
# registers are picked on the extracted wires, as sign-off picks them.
extract_routes eco_before
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
lassign [func_slack] setup_before hold_before
set misses_before [electrical_misses]
set report [open $eco_dir/eco.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps (func, extracted routes), %d slew or capacitance misses" \
  $setup_before $hold_before $misses_before]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $eco_dir/eco_before_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $eco_dir/eco_before_paths.rpt

# A layout that meets its margins leaves the stage untouched, so the final
# database stays the one the router wrote.
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && $misses_before == 0} {
  puts $report "no repair: both slacks meet the ECO margins ($eco_setup_margin ps setup, $eco_hold_margin ps hold)"
  close $report
  puts [exec cat $eco_dir/eco.rpt]
  write_db $eco_dir/eco_func.odb
  exit
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# The new routes can take back a few picoseconds that the repair won on its
# estimates, so a second round repairs what the first leaves.
# Slew and capacitance are repaired to 5% inside their limits, because the
# router's extraction reads a little lower than sign-off's (a hold buffer
# 0.8 ps over 320 ps in layout run 25).
set eco_electrical_margin 5

for {set round 1} {$round <= 2} {incr round} {
  # cells and pins before the repair
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # repair on the extracted routes
  # The margins cover the difference between the router's extraction and
  # sign-off's. Slew and capacitance come first, because a hold buffer put
  # in on estimated wires can meet a long routed net. Setup is repaired
  # before hold, since hold cells then take setup slack that the setup
  # repair would not give back.
  set keepouts [lift_keepouts]
  global_route -start_incremental
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin

  # The hold buffers just added get the same slew and capacitance margin.
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

  # Only new and resized cells move, so the wires of the other cells stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Each net whose pins changed or moved loses its wire, and is routed again.
  set moved {}
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set moved $name 1
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
      }
      dict set moved $name 1
    }
  }
  set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
  set rerouted 0
  foreach net [$block getNets] {
    set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts $report "repair: $added cells added, $resized resized, $removed removed, $rerouted nets routed again"

  file delete -force $eco_dir/eco_congestion.rpt
  global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
  if {[file exists $eco_dir/eco_congestion.rpt] && [file size $eco_dir/eco_congestion.rpt] > 0} {
    error "the ECO's global route leaves overflow, see eco_congestion.rpt"
  }
  restore_keepouts $keepouts

  detailed_route -output_drc $eco_dir/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set drc_count 0
  if {[file exists $eco_dir/eco_drc.rpt]} {
    set drc_report [open $eco_dir/eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type:} [read $drc_report]]
    close $drc_report
  }
  check_antennas -report_file $eco_dir/eco_antenna.rpt

  # timing on the new routes
  extract_routes eco_after
  lassign [func_slack] setup_after hold_after
  set misses_after [electrical_misses]
  puts $report "detailed route: $drc_count violations"
  puts $report [format "after: setup %.1f ps, hold %.1f ps (func, extracted routes), %d slew or capacitance misses" \
    $setup_after $hold_after $misses_after]
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $eco_dir/eco_after_paths.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $eco_dir/eco_after_paths.rpt
  if {$drc_count > 0 || ($setup_after >= 0.0 && $hold_after >= 0.0 && $misses_after == 0)} {
    break
  }
}
close $report
puts [exec cat $eco_dir/eco.rpt]
report_design_area

write_db $eco_dir/eco_func.odb
if {$drc_count > 0 || $setup_after < 0.0 || $hold_after < 0.0 || $misses_after > 0} {
  error [format "the ECO leaves %d routing violations, setup %.1f ps, hold %.1f ps and %d slew or capacitance misses" \
    $drc_count $setup_after $hold_after $misses_after]
}
