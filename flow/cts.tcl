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
# ahead of the registers. Behind a buffer of its own each clock pin is an
# ordinary sink of its group tree, balanced with the registers. The buffer
# stands just off the pin edge, inside the pin keep-out.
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
  puts [format "%s: %d delay stages, mean insertion %.1f ps at SS against %.1f ps" \
    $prefix $stages [dict get $insertion $prefix] $target]
  if {abs([dict get $insertion $prefix] - $target) > $clock_balance_tolerance} {
    error "$prefix tree stays [format %.1f [expr {[dict get $insertion $prefix] - $target}]] ps off the latest group"
  }
}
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
