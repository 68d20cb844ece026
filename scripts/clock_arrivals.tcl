source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/libraries.tcl

set mode $::env(CLOCK_MODE)
set corner [dict get {SS slow TT typical FF fast} $::env(CLOCK_CORNER)]
set constraints [file dirname [info script]]/../constraints/$mode.sdc

read_physical_views
read_corners [list $corner]
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set_layer_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}

# tree of each clock pin, by the clock mux that its net leads back to
proc tree_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[regexp {^u_core_clock_mux(\d+)\.} $name -> group]} {
      return core$group
    }
    if {[string match u_fabric_clock_mux.* $name]} {
      return fabric
    }
    set net "NULL"
    set gate [[$driver getInst] findITerm CLK]
    if {$gate ne "NULL"} {
      set net [$gate getNet]
      continue
    }
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set net [$candidate getNet]
        break
      }
    }
  }
  return ""
}

# port register columns: the registers right behind an input and in front of
# an output of each interface
set columns {}
foreach {column pattern} {gather gin_* descriptor dsc_* packet pkt_*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set cells {}
  if {[llength $inputs] > 0} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
  }
  if {[llength $outputs] > 0} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  }
  if {[llength $cells] == 0} {
    error "no registers found for the $column ports"
  }
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      dict set columns [get_full_name $cell] $column
    }
  }
}

set output [open $::env(ARRIVALS) w]
puts $output [join {mode corner clock tree kind column pin early late} "\t"]
set rows 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_full_name [$pin instance]]
  set inst [$block findInst $cell]
  # clock gates pass the tree on and are not sinks
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set tree [tree_of [$block findITerm $name]]
  set column [expr {[dict exists $columns $cell] ? [dict get $columns $cell] : "-"}]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      puts $output [join [list $mode $::env(CLOCK_CORNER) $clock [expr {$tree eq "" ? "-" : $tree}] \
        $kind $column $name $early $late] "\t"]
      incr rows
    }
  }
}
close $output
puts "$rows clock arrivals in $mode at $::env(CLOCK_CORNER) written to $::env(ARRIVALS)"
if {$rows == 0} {
  error "no clock arrivals found"
}
