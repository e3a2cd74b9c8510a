# ECO stage on a routed database, run through ORFS's 'run' target:
#   ODB_FILE   the routed database before the ECO (5_route_pre_eco.odb)
#   ECO_SPEF   the extracted parasitics of that layout (6_final.spef)
#   ECO_OUT    the database to write (5_route.odb), which do-finish then reads
# Slew, setup and hold are repaired against the extracted parasitics at both
# corners. Only the cells that the repair adds, resizes or moves lose their
# place, and only their nets lose their wires: incremental global routing and
# the detailed router then route those nets and leave the others as they are.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(RMC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 950 "No extracted parasitics at $::env(ECO_SPEF)."
}
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(ECO_SPEF)
}

proc eco_slacks {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_slacks "before the ECO"

set block [ord::get_db_block]

# Cells as they stand, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

repair_design_helper
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Nets of every added, resized or moved cell lose their wires
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 951 "ECO: $added cells added, $changed resized or moved, $removed removed; $cleared nets lost their wires."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} {
  utl::error FLW 952 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_OUT)
