proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# The grid drops from M7 onto every M4 supply rail of a macro, and each via
# stack leaves a pad on M6. A rail centred on an M6 track blocks three tracks
# there instead of two, which cost the upper macro of each staging column a
# fifth of its east-west capacity. Each macro is therefore raised by whole M4
# pitches until its rails lie as far as possible from the M6 tracks.
proc rail_centres {master} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc rail_clearance {centres y} {
  set layer [[[ord::get_db] getTech] findLayer M6]
  set pitch [$layer getPitchY]
  set first [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridY] 0]
  set clearance $pitch
  foreach centre $centres {
    set offset [expr {($y + $centre - $first) % $pitch}]
    set clearance [expr {min($clearance, $offset, $pitch - $offset)}]
  }
  return $clearance
}

proc rail_aligned {master y} {
  set centres [rail_centres $master]
  set step [expr {round($::macro_rail_step * $::dbu)}]
  set best $y
  set best_clearance -1
  for {set index 0} {$index < 4} {incr index} {
    set candidate [expr {$y + $index * $step}]
    set clearance [rail_clearance $centres $candidate]
    if {$clearance > $best_clearance} {
      set best $candidate
      set best_clearance $clearance
    }
  }
  return $best
}

proc place_column {names x y_top orientation} {
  set master [[[ord::get_db_block] findInst [lindex $names 0]] getMaster]
  set height [$master getHeight]
  set start [snap_down [expr {$y_top - [llength $names] * $height / double($::dbu)}] $::macro_y_grid]

  # The raises and stack gaps can carry a column past the top of the core:
  # it then starts one grid step lower.
  foreach attempt {0 1} {
    set y [expr {round(($start - $attempt * $::macro_y_grid) * $::dbu)}]
    set locations {}
    foreach name $names {
      set y [rail_aligned $master $y]
      lappend locations $y
      set y [expr {$y + $height + round($::macro_stack_gap * $::dbu)}]
    }
    if {$y - round($::macro_stack_gap * $::dbu) <= round($::core_uy * $::dbu)} {
      break
    }
  }
  if {$y - round($::macro_stack_gap * $::dbu) > round($::core_uy * $::dbu)} {
    error "column [lindex $names 0] ends above the core"
  }
  foreach name $names y $locations {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] $y
    $inst setPlacementStatus FIRM
  }
}

# Macro origins sit on a grid that puts the M4 pins on M4 tracks and the
# edges on whole sites, before the raise for the rails.
set macro_x_grid 0.432
set macro_y_grid 2.16
set macro_rail_step 0.048

# Stacked macros stand two M4 pitches apart. Abutted, the lowest pins of the
# upper macro lie 0.048 um from the M4 obstruction of the lower one, inside
# the 0.072 um spacing to wide metal.
set macro_stack_gap 0.096

set core [[ord::get_db_block] getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set staging_width 33.25
set table_width 8.36

# source staging
set banks [macros_of fakeram7_64x256 *source*]
if {[llength $banks] != 4} {
  error "expected 4 source staging banks, found [llength $banks]"
}
set west_x [snap_down [expr {$core_lx + $source_west_offset}] $macro_x_grid]
set east_x [snap_down [expr {$west_x + $staging_width + $staging_channel}] $macro_x_grid]
place_column [lrange $banks 0 1] $west_x $core_uy MY
place_column [lrange $banks 2 3] $east_x $core_uy R0

# output staging
set banks [macros_of fakeram7_64x256 *output*]
if {[llength $banks] != 4} {
  error "expected 4 output staging banks, found [llength $banks]"
}
set east_x [snap_down [expr {$core_ux - $output_east_offset - $staging_width}] $macro_x_grid]
set west_x [snap_down [expr {$east_x - $staging_channel - $staging_width}] $macro_x_grid]
place_column [lrange $banks 0 1] $west_x $core_uy MY
place_column [lrange $banks 2 3] $east_x $core_uy R0

# datatype table
# The two halves stand upright as a facing pair at the south edge, pins into
# the channel under the sequencer. A quarter turn would put their M4 supply
# pins parallel to the M5 straps and the signal pins across the M4 tracks.
set halves [macros_of fakeram7_256x32 *]
if {[llength $halves] != 2} {
  error "expected 2 table macros, found [llength $halves]"
}
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set west_x [snap_down [expr {$centre_x - $table_channel / 2.0 - $table_width}] $macro_x_grid]
set east_x [snap_down [expr {$centre_x + $table_channel / 2.0}] $macro_x_grid]
set table_top [expr {$core_ly + 42.0}]
place_column [lrange $halves 0 0] $west_x $table_top MY
place_column [lrange $halves 1 1] $east_x $table_top R0

set leftover {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend leftover [$inst getName]
  }
}
if {[llength $leftover] > 0} {
  error "macros without a place: $leftover"
}
