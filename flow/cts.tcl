source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/keepouts.tcl
source [file dirname [info script]]/port_buffers.tcl
set result_dir $::env(PNR_DIR)
set_thread_count 8

read_physical_views
read_corners {slow fast}
read_db $result_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_layer_parasitics
read_sdc $::env(FUNC_SDC)

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}

# The leaves run on M5, whose resistance is a third of the platform's clock
# estimate.
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The output of a clock_mux wrapper is the net that leaves it, whatever cells
# synthesis put inside.
proc clock_mux_output {prefix} {
  foreach inst [$::block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match "${prefix}.*" [[$iterm getInst] getName]]} {
        return $net
      }
    }
  }
  error "no output net of $prefix"
}

# Clock nets below a net, through buffers, split into trunk nets (buffers
# only) and the clock pins of registers and macros.
proc clock_tree_below {root} {
  set trunks {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [output_net $inst]
      } elseif {[string match ICG* $master]} {
        # a clock gate passes the tree on, and is no sink
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [output_net $inst]
        }
        continue
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return [list $trunks $sinks]
}

# arrival of the rising clock edge at one pin, midway between early and late
proc pin_insertion {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# the input pins on the first net below a clock mux and its delay stages
proc root_sink_pins {net} {
  while {1} {
    set pins {}
    set stage "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[string match clock_delay_buffer* [$inst getName]]} {
          set stage $inst
        }
      }
    }
    if {$stage eq "NULL"} {
      return $pins
    }
    set net [output_net $stage]
  }
}

# mean arrival of the rising clock edge, midway between early and late
proc mean_insertion {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [lindex $pins 0] and the rest of its tree"
  }
  return [expr {$sum / $count}]
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Behind a buffer of its own each clock pin joins
# its group tree, and once the tree stands the buffer is hooked where the pin
# is clocked a little ahead of the group (below). The buffer stands just off
# the pin edge, inside the pin keep-out.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_y [lindex [[$inst findITerm $macro_clock_pin] getAvgXY] 2]
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $macro_halo * $dbu : [$box xMin] - $macro_halo * $dbu}]
  set y [expr {min($pin_y, [$box yMax] - $dbu)}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [get_pins [$inst getName]/$macro_clock_pin]] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net -location [list [microns $x] [microns $y]]
}

# group clock muxes
set prefixes {}
for {set group 0} {$group < $shift_groups} {incr group} {
  lappend prefixes u_core_clock_mux$group
}
lappend prefixes u_fabric_clock_mux

# The clock muxes stay beside the clock pins, where placement put them. The
# tree builder would move them into their groups, and the scan clocks would
# then cross the die unbuffered.
foreach prefix $prefixes {
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# The tree builder follows the core clock through the four group muxes and
# balances the group trees as one tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

# The tree builder balances the groups partly above the muxes, where the
# scan clocks do not pass. Those buffers are taken out, and the groups are
# balanced below the muxes instead, for func and shift alike.
set above {}
foreach port {core_clk hclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend above [$inst getName]
        lappend pending [output_net $inst]
      }
    }
  }
}
puts "[llength $above] clock buffers between the clock ports and the muxes removed"
if {[llength $above] > 0} {
  remove_buffers [get_cells $above]
}

# The functional clock ports take their port buffers now, below which the
# group trees are balanced. They sit beside the clock pins, next to the muxes.
foreach port {core_clk hclk} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $clock_port_buffer_cell -net [$net getName] \
    -buffer_name port_buffer_$port -net_name port_net_$port
}
check_port_buffers $result_dir/cts_port_buffers.rpt {}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# group balance
# Each group tree, and the fabric tree, is brought to the insertion of the
# latest one at SS by delay stages behind its mux. In shift the fabric
# registers take scan_clk0 with group 0, so their tree is matched too.
set insertion {}
foreach prefix $prefixes {
  lassign [clock_tree_below [clock_mux_output $prefix]] trunks sinks
  dict set sinks_of $prefix $sinks
  dict set insertion $prefix [mean_insertion $sinks slow]
}
set target [tcl::mathfunc::max {*}[dict values $insertion]]
foreach prefix $prefixes {
  lassign [[driver_of [clock_mux_output $prefix]] getLocation] x y
  set stages 0
  while {$stages < 40} {
    set before [dict get $insertion $prefix]
    set stage [insert_buffer -net [[clock_mux_output $prefix] getName] -buffer_cell $clock_delay_buffer \
      -buffer_name clock_delay_buffer -net_name clock_delay_net -location [list [microns $x] [microns [expr {$y + 4 * $dbu}]]]]
    estimate_parasitics -placement
    set after [mean_insertion [dict get $sinks_of $prefix] slow]
    if {abs($after - $target) >= abs($before - $target)} {
      remove_buffers [list $stage]
      estimate_parasitics -placement
      break
    }
    dict set insertion $prefix $after
    incr stages
  }
  # The stages come in steps of about 20 ps at SS. The last step is then
  # chosen finer: the last stage takes one of the delay cells, and one more
  # stage of any of them may follow. Each choice is judged by the shift that
  # it gives at the root of the group tree, which every sink of the group
  # follows.
  set root_pin [lindex [root_sink_pins [clock_mux_output $prefix]] 0]
  set root_before [pin_insertion $root_pin slow]
  set mean_before [dict get $insertion $prefix]
  set last_stage "NULL"
  foreach iterm [[clock_mux_output $prefix] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_delay_buffer* [[$iterm getInst] getName]]} {
      set last_stage [$iterm getInst]
    }
  }
  set last_masters [expr {$last_stage eq "NULL" ? {{}} : $clock_delay_cells}]
  set last_master [expr {$last_stage eq "NULL" ? {} : [[$last_stage getMaster] getName]}]
  set best_error [expr {abs($mean_before - $target)}]
  set best_choice [list $last_master {}]
  foreach master $last_masters {
    if {$master ne ""} {
      replace_cell [$last_stage getName] $master
    }
    foreach extra [linsert $clock_delay_cells 0 {}] {
      set stage ""
      if {$extra ne ""} {
        set stage [insert_buffer -net [[clock_mux_output $prefix] getName] -buffer_cell $extra \
          -buffer_name clock_delay_buffer -net_name clock_delay_net -location [list [microns $x] [microns [expr {$y + 4 * $dbu}]]]]
      }
      estimate_parasitics -placement
      set predicted [expr {$mean_before + [pin_insertion $root_pin slow] - $root_before}]
      if {$stage ne ""} {
        remove_buffers [list $stage]
      }
      if {abs($predicted - $target) < $best_error - 0.05} {
        set best_error [expr {abs($predicted - $target)}]
        set best_choice [list $master $extra]
      }
    }
  }
  lassign $best_choice master extra
  if {$master ne ""} {
    replace_cell [$last_stage getName] $master
  }
  if {$extra ne ""} {
    insert_buffer -net [[clock_mux_output $prefix] getName] -buffer_cell $extra \
      -buffer_name clock_delay_buffer -net_name clock_delay_net -location [list [microns $x] [microns [expr {$y + 4 * $dbu}]]]
    incr stages
  }
  estimate_parasitics -placement
  dict set insertion $prefix [mean_insertion [dict get $sinks_of $prefix] slow]
  puts [format "%s: %d delay stages (the last before this step %s, then %s), mean insertion %.1f ps at SS against %.1f ps" \
    $prefix $stages [expr {$master eq "" ? "none" : $master}] [expr {$extra eq "" ? "none" : $extra}] \
    [dict get $insertion $prefix] $target]
  if {abs([dict get $insertion $prefix] - $target) > $clock_balance_tolerance} {
    error "$prefix tree stays [format %.1f [expr {[dict get $insertion $prefix] - $target}]] ps off the latest group"
  }
}
# SRAM clock pins, ahead of their group
# The tree builder gave each macro buffer a tree of its own, one more buffer
# that only adds delay, and it balanced the macro buffer's input, not the
# pin, so the macros were clocked after their registers. The macros need
# 50 ps of hold at every corner on inputs that come straight from registers,
# and their read data has some 300 ps to spare. Each macro buffer is
# therefore hooked to the tree level, and given the drive, whose arrival at
# the pin comes nearest the mean of its group's registers less the lead.
set extra {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [driver_of [[$inst findITerm $macro_clock_pin] getNet]]
    while {$driver ne "NULL" && ![string match macro_clock_buffer* [$driver getName]]} {
      lappend extra [$driver getName]
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  }
}
if {[llength $extra] > 0} {
  remove_buffers [get_cells $extra]
}
puts "[llength $extra] tree buffers between the macro buffers and the macros removed"
estimate_parasitics -placement
set group_register_mean {}
foreach prefix $prefixes {
  set registers {}
  foreach sink [dict get $sinks_of $prefix] {
    set inst [$block findInst [file dirname $sink]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $sink
    }
  }
  dict set group_register_mean $prefix [mean_insertion $registers slow]
}
foreach prefix $prefixes {
  foreach sink [dict get $sinks_of $prefix] {
    set inst [$block findInst [file dirname $sink]]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set target [expr {[dict get $group_register_mean $prefix] - $macro_clock_lead}]
    set buffer [driver_of [[$inst findITerm $macro_clock_pin] getNet]]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] buffer_x buffer_y
    set levels {}
    set net [$input getNet]
    while {[llength $levels] < 4} {
      lappend levels $net
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set up [driver_of $net]
      if {$up eq "NULL"} {
        break
      }
      lassign [$up getLocation] up_x up_y
      if {abs($up_x - $buffer_x) + abs($up_y - $buffer_y) > $macro_clock_reach * $dbu} {
        break
      }
    }
    set before [pin_insertion $sink slow]
    set best [list [lindex $levels 0] [[$buffer getMaster] getName] $before]
    foreach net $levels {
      $input disconnect
      $input connect $net
      foreach master $clock_buffers {
        replace_cell [$buffer getName] $master
        estimate_parasitics -placement
        set arrival [pin_insertion $sink slow]
        if {abs($arrival - $target) < abs([lindex $best 2] - $target)} {
          set best [list $net $master $arrival]
        }
      }
    }
    lassign $best net master arrival
    $input disconnect
    $input connect $net
    replace_cell [$buffer getName] $master
    estimate_parasitics -placement
    puts [format "%s: clock %.1f ps at SS, %s on %s, against %.1f ps (group registers %.1f)" [$inst getName] \
      [pin_insertion $sink slow] $master [$net getName] $target [dict get $group_register_mean $prefix]]
    if {abs([pin_insertion $sink slow] - $target) > $clock_balance_tolerance} {
      error "[$inst getName] is clocked [format %.1f [expr {[pin_insertion $sink slow] - $target}]] ps off its aim"
    }
  }
}

# tree buffers that drove only macro buffers
set idle 1
set idle_count 0
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set idle 1
      incr idle_count
    }
  }
}
puts "$idle_count idle tree buffers removed"
estimate_parasitics -placement

global_connect

# trunks
# The rule doubles the spacing only. The M6 and M7 width tables go from
# 0.032 um straight to 0.16 um, and the router writes a double-width rule
# there as a taper of plain width without the wider spacing.
create_ndr -name clock_trunk -spacing "$min_clock_layer:$max_clock_layer *2"
set trunk_count 0
foreach prefix $prefixes {
  lassign [clock_tree_below [clock_mux_output $prefix]] trunks sinks
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "clock_trunk rule on $trunk_count nets"

set keepouts [lift_keepouts]
detailed_placement
check_placement -verbose
restore_keepouts $keepouts

estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1

write_db $result_dir/cts_tree.odb
