set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macro_masters {fakeram7_64x256 fakeram7_256x32}
set process_of_corner {slow SS typical TT fast FF}

proc read_physical_views {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# The kit ships two FF views of the RVT SIMPLE cells, so the files are named
# by their release rather than found by pattern.
proc corner_liberty {process} {
  global platform_dir macro_masters
  set nldm $platform_dir/lib/NLDM
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $nldm/asap7sc7p5t_${part}_${flavor}_${process}_nldm_$release
    }
  }
  # of the high-Vt flavour only the delay cells that pad the scan links
  lappend files $nldm/asap7sc7p5t_INVBUF_SRAM_${process}_nldm_220122.lib.gz

  # the fake SRAMs have one typical view, used at every corner
  foreach master $macro_masters {
    lappend files $nldm/$master.lib
  }
  return $files
}

proc read_slow_corner {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach file [corner_liberty SS] {
    read_liberty $file
  }
}

proc read_corners {corners} {
  global platform_dir process_of_corner
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty [dict get $process_of_corner $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # the platform leaves the supply-only layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
