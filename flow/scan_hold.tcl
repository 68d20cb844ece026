source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/keepouts.tcl
set result_dir $::env(PNR_DIR)
set_thread_count 8

# The links are padded once the tree is built, before the first func repair.
# Padded after it, the links had first taken some 1,600 func hold buffers,
# since an SI pin is timed in func as well, and every one of those links then
# took its full padding for shift on top. A func repair can speed a link up
# again (the chain heads are timed from scan_in in func), and estimated wires
# differ from the routed ones by up to 25 ps on the long chain-head nets, so
# the padding is topped up after the repair on global routes and once more on
# the extracted detailed routes. The ECO stage tops it up again after its own
# func repair.
set stage $::env(SCAN_HOLD_STAGE)
set input [dict get {cts cts_tree.odb route route_global.odb final route_detail.odb eco eco_func.odb} $stage]
set routed [expr {$stage in {final eco}}]
set work_dir [expr {$stage eq "eco" ? $::env(ECO_DIR) : $result_dir}]

read_physical_views
read_corners {fast}
read_db $work_dir/$input
set block [ord::get_db_block]
set_layer_parasitics
set ::clock_tree_built 1

# On extracted wires the constraints are read after the parasitics, so that
# the port budgets' reference registers are picked as sign-off picks them.
# Read before, they took other registers, and a chain head that the flow saw
# 5.4 ps above its margin missed hold by 8.5 ps at sign-off.
if {!$routed} {
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5

# scan links
# Each chain link ends at an SI pin, and each chain at the scan_en gate in
# front of its scan_out port.
set links [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == SI"]
foreach gate [get_cells scan_out_gate_*] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set starts [lmap object [get_fanin -to $pin -startpoints_only -trace_arcs all] {get_full_name $object}]
    if {"scan_en" ni $starts} {
      lappend links $pin
    }
  }
}

# The chain heads are also timed from scan_in in func, at the port budget of
# 355 ps, which leaves about 430 ps at SS to a head that needs some 190 ps at
# FF for hold in shift. With derates HB4xp67 takes 2.4 times its FF delay at
# SS, so the heads take SLVT buffers (1.8 times). Before routing their long
# port nets read slower than extracted ones, so the heads keep the same margin
# as the other links and the final top-up on extracted wires does the rest.
set heads {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only] {
  dict set heads [get_full_name $pin] 1
}

# wires
proc estimate_wires {} {
  if {$::stage eq "route"} {
    global_route
    estimate_parasitics -global_routing
  } elseif {$::routed} {
    set spef $::work_dir/[dict get {final route_detail.spef eco eco_shift.spef} $::stage]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
  } else {
    estimate_parasitics -placement
  }
}

# On extracted wires the margin need only cover the new cells' own wires.
if {$routed} {
  set hold_margin $final_hold_margin
  set scan_head_margin $final_hold_margin
}

# Every link misses hold in shift at FF by about the scan clocks' 150 ps of
# uncertainty. Delay cells go on the link's own branch, between the net of
# the previous register's output, which also feeds logic, and the SI pin.
set added {}

# Extraction refuses the layout once cells are added to routed nets, so the
# last top-up takes one round, and the finish stage checks it on the new
# routes.
set rounds [expr {$routed ? 1 : 4}]

proc legalize_cells {} {
  set keepouts [lift_keepouts]
  detailed_placement
  check_placement -verbose
  restore_keepouts $keepouts
}
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_wires
  set short 0
  set worst 0.0
  foreach pin $links {
    if {[dict exists $heads [get_full_name $pin]]} {
      lassign [list $scan_head_cell $scan_head_delay $scan_head_margin] cell delay margin
    } else {
      lassign [list $scan_hold_cell $scan_hold_delay $hold_margin] cell delay margin
    }
    set slack [get_property $pin slack_min]
    if {$slack >= $margin} {
      continue
    }
    incr short
    set worst [expr {min($worst, $slack)}]
    set iterm [$block findITerm [get_full_name $pin]]
    set location [lmap value [lrange [$iterm getAvgXY] 1 2] {expr {$value / 1000.0}}]
    if {$routed && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    for {set index [expr {int(ceil(($margin - $slack) / $delay))}]} {$index > 0} {incr index -1} {
      lappend added [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name scan_hold_buffer -net_name scan_hold_net -location $location]
    }
  }
  puts [format "round %d: %d links short of their margin, worst %.1f ps, %d delay cells in all" \
    $round $short $worst [llength $added]]
  if {$short == 0} {
    break
  }
  # Legalizing the new cells moves their neighbours and changes the wires,
  # so before the route stages each round is judged on a legal placement.
  if {!$routed} {
    legalize_cells
  }
}
if {[llength $added] > 0} {
  set_dont_touch $added
}

# After the ECO's func repair a layout whose links all keep their margin is
# left as the ECO wrote it, without the extraction's changes.
if {$stage eq "eco" && [llength $added] == 0} {
  set report [open $work_dir/eco_scan_hold.rpt w]
  puts $report "scan links: [llength $links] ([dict size $heads] chain heads)"
  puts $report "no padding: every link keeps its margin of $hold_margin ps in shift at FF"
  close $report
  puts [exec cat $work_dir/eco_scan_hold.rpt]
  exit
}

# After routing only the new cells move. The nets they were put on lost their
# wires above and are routed again.
set placed {}
if {$routed && [llength $added] > 0} {
  set new_cells {}
  foreach inst $added {
    dict set new_cells [get_full_name $inst] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
}

legalize_cells
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set still_short 0
if {!$routed} {
  estimate_wires
  foreach pin $links {
    if {[get_property $pin slack_min] < 0.0} {
      incr still_short
    }
  }
}
set counts {}
foreach inst $added {
  dict incr counts "added [get_property $inst ref_name]"
}
foreach inst [get_cells scan_hold*] {
  dict incr counts "in all [get_property $inst ref_name]"
}
set report [open $work_dir/${stage}_scan_hold.rpt w]
puts $report "scan links: [llength $links] ([dict size $heads] chain heads)"
dict for {cells count} $counts {
  puts $report "delay cells $cells: $count"
}
if {!$routed} {
  puts $report "links failing hold in shift at FF after padding: $still_short"
}
close $report
puts [exec cat $work_dir/${stage}_scan_hold.rpt]
report_design_area
if {$still_short > 0} {
  error "$still_short scan links still miss hold in shift at FF"
}

if {$stage eq "cts"} {
  write_db $result_dir/cts_padded.odb
} else {
  write_db $work_dir/[dict get {route route_hold.odb final route_eco.odb eco eco_shift.odb} $stage]
}
