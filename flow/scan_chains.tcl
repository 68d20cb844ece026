set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  $inst setLocation [expr {round([lindex $location 0] * $::dbu)}] [expr {round([lindex $location 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# group clock nets
# The group net is the net of the clock_mux wrapper that reaches the most
# clock pins, found by the wrapper's name on the net or on its driver,
# whatever names synthesis gave the cells inside.
proc clock_pin_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string equal -nocase [[$iterm getMTerm] getName] CLK]} {
      incr count
    }
  }
  return $count
}

proc mux_clock_net {prefix} {
  set candidates {}
  foreach net [$::block getNets] {
    if {[string match "${prefix}*" [$net getName]]} {
      lappend candidates $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match "${prefix}*" [$inst getName]] && [output_net $inst] ne "NULL"} {
      lappend candidates [output_net $inst]
    }
  }
  set best "NULL"
  set best_count 0
  foreach net $candidates {
    set count [clock_pin_count $net]
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  if {$best eq "NULL"} {
    error "no clock net found for $prefix"
  }
  return $best
}

set group_nets {}
for {set group 0} {$group < $shift_groups} {incr group} {
  lappend group_nets [mux_clock_net u_core_clock_mux$group]
}
set fabric_net [mux_clock_net u_fabric_clock_mux]

# Each register hangs on a group net through its own clock pin, or through
# the clock gate or buffer that feeds it. That pin is the one that moves, so
# a clock gate and its registers stay together.
proc clock_attachment {register} {
  set iterm [$register findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "register [$register getName] has no clock"
    }
    if {$net eq $::fabric_net || [lsearch -exact $::group_nets $net] >= 0} {
      return $iterm
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "register [$register getName] is clocked from [$net getName], outside the group muxes"
    }
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      set iterm [$cell findITerm CLK]
    } elseif {[is_buffer $cell]} {
      set iterm [$cell findITerm A]
    } else {
      error "register [$register getName] is clocked through [$cell getName]"
    }
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "no scan flops"
}

set members {}
foreach register $registers {
  dict lappend members [clock_attachment $register] $register
}

# shift groups
set fabric_count 0
set units {}
dict for {iterm attached} $members {
  set weight [llength $attached]
  if {[$iterm getNet] eq $fabric_net} {
    incr fabric_count $weight
    foreach register $attached {
      dict set group_of $register 0
    }
    continue
  }
  set sum 0.0
  foreach register $attached {
    set sum [expr {$sum + [lindex [centre $register] 0]}]
  }
  lappend units [list $iterm $weight [expr {$sum / $weight}]]
}

# A sweep from west to east picks the group of each gated bank. The
# registers on their own then fill every group to its exact share, so that
# the chains balance across groups too.
set total [llength $registers]
set target [expr {double($total) / $shift_groups}]
set filled $fabric_count
set group 0
set singles {}
for {set index 0} {$index < $shift_groups} {incr index} {
  set quota($index) [expr {round(($index + 1) * $target) - round($index * $target)}]
}
incr quota(0) -$fabric_count
foreach unit [lsort -real -index 2 $units] {
  lassign $unit iterm weight
  while {$group < $shift_groups - 1 && $filled + $weight / 2.0 > $target * ($group + 1)} {
    incr group
  }
  incr filled $weight
  if {$weight == 1} {
    lappend singles $unit
    continue
  }
  dict set unit_group $iterm $group
  incr quota($group) -$weight
}
set group 0
foreach unit $singles {
  while {$group < $shift_groups - 1 && $quota($group) <= 0} {
    incr group
  }
  dict set unit_group [lindex $unit 0] $group
  incr quota($group) -1
}

set moved 0
foreach unit $units {
  lassign $unit iterm weight
  set group [dict get $unit_group $iterm]
  set group_net [lindex $group_nets $group]
  if {[$iterm getNet] ne $group_net} {
    $iterm disconnect
    $iterm connect $group_net
    incr moved
  }
  foreach register [dict get $members $iterm] {
    dict set group_of $register $group
  }
}
puts "shift groups: $moved clock pins moved, $fabric_count fabric registers in group 0"

# Registers whose output goes only to the data pin of one other register,
# as the first stage of every synchronizer does, must not end a chain.
proc feeds_one_register {register} {
  set pending [list [$register findITerm QN]]
  set registers 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [net_loads $net] {
      set cell [$load getInst]
      if {[is_scan_flop $cell] && [[$load getMTerm] getName] eq "D"} {
        incr registers
      } elseif {[is_buffer $cell]} {
        lappend pending [$cell findITerm Y]
      } else {
        return 0
      }
    }
  }
  return [expr {$registers == 1}]
}

proc snake_order {cells column_width} {
  set placed {}
  foreach cell $cells {
    lassign [centre $cell] x y
    set column [expr {int(floor($x / $column_width))}]
    lappend placed [list $cell $column [expr {$column % 2 ? -$y : $y}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $placed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc move_safe_register_to {chain end} {
  set count [llength $chain]
  for {set step 0} {$step < $count} {incr step} {
    set index [expr {$end eq "first" ? $step : $count - 1 - $step}]
    set register [lindex $chain $index]
    if {[feeds_one_register $register]} {
      continue
    }
    set chain [lreplace $chain $index $index]
    return [expr {$end eq "first" ? [linsert $chain 0 $register] : [linsert $chain end $register]}]
  }
  error "every register of a chain is a synchronizer stage"
}

# chains
# Each group is cut into horizontal bands of equal count, one chain a band,
# and each band is walked in columns, up one and down the next.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_count [expr {$shift_groups * $chains_per_group}]
for {set group 0} {$group < $shift_groups} {incr group} {
  set cells {}
  dict for {register register_group} $group_of {
    if {$register_group == $group} {
      lappend cells [list $register [lindex [centre $register] 1]]
    }
  }
  set cells [lsort -real -index 1 $cells]
  set total [llength $cells]
  for {set band 0} {$band < $chains_per_group} {incr band} {
    set first [expr {$total * $band / $chains_per_group}]
    set last [expr {$total * ($band + 1) / $chains_per_group - 1}]
    set band_cells {}
    foreach item [lrange $cells $first $last] {
      lappend band_cells [lindex $item 0]
    }
    dict set chains [expr {$group * $chains_per_group + $band}] [snake_order $band_cells 10.0]
  }
}

proc remove_dead_driver {net} {
  set driver [net_driver $net]
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne ""} {
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells [dict get $chains $chain]
  set cells [move_safe_register_to $cells first]
  set cells [move_safe_register_to $cells last]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [new_net "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach register $cells {
    set scan_input [$register findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$register findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$register getName]_scan"]
      [$register findITerm QN] connect $previous
    }
  }

  # scan_out is held low outside shift
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_driver $old
  }
  set output_name "scan_out\[$chain\]"
  if {[$block findNet $output_name] ne "NULL"} {
    set output_name scan_out_gate_$chain
  }
  set output [new_net $output_name]
  $port connect $output
  set gate [new_cell AND2x2_ASAP7_75t_R scan_out_gate_$chain [centre [lindex $cells end]]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
  puts "chain $chain: [llength $cells] registers, group [expr {$chain / $chains_per_group}]"
}

# scan enable tree
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc buffer_tree {net fanout master prefix} {
  set level 0
  while {[llength [net_loads $net]] > $fanout} {
    set items {}
    foreach load [net_loads $net] {
      lappend items [concat [list $load] [centre [$load getInst]]]
    }
    set index 0
    foreach cluster [split_by_location $items $fanout] {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $cluster {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set count [llength $cluster]
      set name ${prefix}_${level}_$index
      set buffer [new_cell $master $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
      set branch [new_net ${name}_net]
      foreach item $cluster {
        set load [lindex $item 0]
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr index
    }
    puts "[$net getName] tree level $level: $index buffers"
    incr level
  }
}

buffer_tree $scan_enable 16 BUFx4_ASAP7_75t_R scan_enable_buffer
global_connect
