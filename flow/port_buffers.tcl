# Port buffers
# Every port that switches meets a buffer of its own next to its pin: the
# inputs drive one buffer and nothing else, and each output is driven by a
# buffer that drives nothing else. The resizer's port buffering leaves out
# the clock inputs and the inputs held by case analysis in func (test_mode,
# scan_en, the scan clocks), so those take a buffer by name. Constant
# outputs do not switch and keep their tie cell.

proc port_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_port_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Ports that do not meet a buffer of their own, as a list of names.
proc unbuffered_ports {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [port_net_loads $net]
      if {[llength $loads] == 0} {
        continue
      }
      if {[llength $loads] != 1 || ![is_port_buffer [[lindex $loads 0] getInst]]} {
        lappend missing [$bterm getName]
      }
    } else {
      set driver [port_net_driver $net]
      if {$driver eq "" || [is_tie [$driver getInst]]} {
        continue
      }
      if {![is_port_buffer [$driver getInst]] || [llength [port_net_loads $net]] != 0
          || [llength [$net getBTerms]] != 1} {
        lappend missing [$bterm getName]
      }
    }
  }
  return $missing
}

# Buffers every port that switches, with the clock inputs named in
# skip left to a later stage.
proc buffer_every_port {cell skip} {
  buffer_ports -inputs -outputs -buffer_cell $cell
  set added 0
  foreach name [unbuffered_ports] {
    if {$name in $skip} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    # An output that also feeds logic inside would take that logic behind
    # its buffer: none is expected, and it stops the flow.
    if {[$bterm getIoType] ne "INPUT" && [llength [port_net_loads [$bterm getNet]]] != 0} {
      error "output port $name also feeds logic inside the block"
    }
    # Bus indices stay out of the new names, because extraction writes them
    # escaped and timing then finds no such net.
    set label [string map {[ _ ] {}} $name]
    set buffer [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
      -buffer_name port_buffer_$label -net_name port_net_$label]
    incr added
  }
  puts "port buffers added by name: $added"
}

# Fails while a port other than those in skip lacks its buffer.
proc check_port_buffers {report skip} {
  set missing {}
  foreach name [unbuffered_ports] {
    if {$name ni $skip} {
      lappend missing $name
    }
  }
  set out [open $report w]
  puts $out "ports without a buffer of their own: [llength $missing]"
  foreach name $missing {
    puts $out "  $name"
  }
  close $out
  if {[llength $missing] > 0} {
    error "[llength $missing] ports without a buffer of their own, first [lindex $missing 0]"
  }
}
