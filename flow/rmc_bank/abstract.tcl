# Partition abstract for the top: LEF, and a timing model of one corner.
# Each corner runs in a session of its own, because with several loaded every
# view gets the slow corner's clock to output, which would hide hold at the top.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(ABSTRACT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# Without a driving cell, which write_timing_model would count into every arc
set ::env(TIMING_MODEL_VIEW) 1
if {[regexp {/[4-6]_[^/]*$} $::env(ODB_FILE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RMC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition's views carry its extracted wires
if {[regexp {/6_final\.odb$} $::env(ODB_FILE)]} {
  read_spef [file rootname $::env(ODB_FILE)].spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rmc_bank_$corner -cell_name rmc_bank \
  $::env(ABSTRACT_DIR)/rmc_bank_$corner.lib

# A view from write_timing_model gives its input pins no slew limit, so a top
# built on it holds no net into the partition to one (runs/012). With
# RMC_VIEW_INPUT_SLEW set (ps), every input pin and bus of the view carries
# that limit as its max_transition. Unset, the view is left as written.
if {[env_var_exists_and_non_empty RMC_VIEW_INPUT_SLEW]} {
  set view $::env(ABSTRACT_DIR)/rmc_bank_$corner.lib
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 970 "$view does not count time in ps."
  }
  set limited [regsub -all {(\n([ \t]*)direction : input;)} $text \
    "\\1\n\\2max_transition : $::env(RMC_VIEW_INPUT_SLEW);" text]
  if {$limited == 0} {
    utl::error FLW 971 "$view has no input pin."
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  utl::info FLW 972 "$limited input pins and buses of $view limited to $::env(RMC_VIEW_INPUT_SLEW) ps of slew."
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/rmc_bank.lef
}
