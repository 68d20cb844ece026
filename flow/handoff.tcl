source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
set result_dir $::env(PNR_DIR)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
if {$view ni {abstract sdc liberty}} {
  error "HANDOFF_VIEW is $view, not abstract, sdc or liberty"
}

# Every session loads one corner, because with several loaded the fast
# timing view takes the slow corner's clock-to-output.
read_physical_views
if {$view ne "abstract"} {
  set corner $::env(HANDOFF_CORNER)
  read_corners [list [dict get {SS slow TT typical FF fast} $corner]]
}
read_db $result_dir/final.odb
set top [[ord::get_db_block] getName]

if {$view eq "abstract"} {
  write_abstract_lef $output
  exit
}

# routed timing
read_spef $result_dir/final.spef
set ::clock_tree_built 1
if {$view eq "liberty"} {
  # the port drivers stay out of the model, which would add them to every arc
  set ::handoff_views 1
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The written constraints name the register that the port budgets were
# measured from, so they read without the sign-off procedure that picked it.
if {$view eq "sdc"} {
  write_sdc -digits 4 $output
} else {
  set library ${top}_$corner
  if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne "func"} {
    set library ${top}_$::env(HANDOFF_MODE)_$corner
  }
  write_timing_model -library_name $library -cell_name $top $output
}
