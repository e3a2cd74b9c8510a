# Hand-off views of a routed top, one corner or one mode a session

source $::env(SCRIPTS_DIR)/util.tcl

set cell $::env(DESIGN_NAME)
set spef [file rootname $::env(ODB_FILE)].spef
foreach input [list $::env(ODB_FILE) $spef $::env(RMC_SDC_FILE)] {
  if {![file exists $input] || [file size $input] == 0} {
    utl::error FLW 985 "No $input, or it is empty."
  }
}

if {[env_var_exists_and_non_empty HANDOFF_CORNER]} {
  # Liberty of one corner, and the LEF with the slow one
  # Each corner runs in a session of its own, because with several loaded
  # every view gets the slow corner's delays.
  set corner $::env(HANDOFF_CORNER)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(ODB_FILE)

  # Without a driving cell, which write_timing_model would count into every
  # arc. The SPEF comes after the SDC, so that the output loads are timed
  # with it.
  set ::env(TIMING_MODEL_VIEW) 1
  set ::clock_tree_built 1
  read_sdc $::env(RMC_SDC_FILE)
  read_spef $spef

  write_timing_model -library_name ${cell}_$corner -cell_name $cell \
    $::env(HANDOFF_DIR)/${cell}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$cell.lef
  }
} else {
  # Constraints of one mode as sign-off reads them, with scan_en held
  # The SDC picks its port references when it is read, so the parasitics
  # come first and the pick is made on the extracted clock tree at all three
  # corners, as in sign-off (runs/016).
  set mode $::env(HANDOFF_MODE)
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(ODB_FILE)
  read_spef $spef

  # The SDC holds scan_en only when SIGNOFF_CORNER is set, whatever its value.
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [join $corners ,]
  set ::clock_tree_built 1
  read_sdc $::env(RMC_SDC_FILE)
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }

  set file $::env(HANDOFF_DIR)/${cell}_$mode.sdc
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "# $cell in $mode (ps, fF), from [file tail $::env(RMC_SDC_FILE)] as read on [file tail $::env(ODB_FILE)] by scripts/handoff_views.tcl"
  puts -nonewline $channel $text
  close $channel
}
