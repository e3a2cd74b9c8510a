# rmc_top_eco from the routed rmc_top, run through ORFS's 'run' target:
#   ODB_FILE   the base's routed database
#   ECO_SPEF   that layout's extracted parasitics
#   ECO_OUT    the database to write (5_route.odb), which do-finish then reads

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
  utl::error FLW 992 "No extracted parasitics at $::env(ECO_SPEF)."
}

set block [ord::get_db_block]
set outputs [get_ports -filter "direction == output" m_axis_*]
set inputs [get_ports -filter "direction == input" m_axis_*]

proc worst {side args} {
  set path_end [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path_end slack]]
}

proc stream_slacks {label} {
  puts "$label:"
  puts "  m_axis_* outputs: setup [worst max -to $::outputs] ps, hold [worst min -to $::outputs] ps"
  puts "  m_axis_tready:    setup [worst max -from $::inputs] ps, hold [worst min -from $::inputs] ps"
  puts [format "  whole top:        setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Base as built, with the revision's budgets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
stream_slacks "base layout, east edge"
report_checks -path_delay max -to $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Cells as they stand
set before {}
set base_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP BLOCK}} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  incr base_cells
}
utl::info FLW 993 "Base: $base_cells cells, fill, taps and partitions aside."

# The M7 keep-out goes before the router counts its tracks
set opened 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
utl::info FLW 994 "$opened M7 keep-outs removed."

# North of the spine only M7 is free over the partitions, and the global
# router left to itself took M2 to M5 in the east and north margins for most
# port nets. Each global route of the port nets therefore marks them as
# clock nets, whose layers are M6 and M7 here, and returns them to signal
# nets afterwards.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
proc eco_global_route {nets args} {
  dict for {name net} $nets {
    $net setSigType CLOCK
  }
  global_route -end_incremental {*}$args
  dict for {name net} $nets {
    $net setSigType SIGNAL
  }
}

# The router sees a net as changed only when one of its pins is connected
# again, and a port moved by place_pin is not enough.
proc eco_reroute {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}

remove_fillers
global_route -start_incremental

# New pins
set port_nets {}
foreach port [$block getBTerms] {
  if {[string match m_axis_* [$port getName]]} {
    dict set port_nets [[$port getNet] getName] [$port getNet]
  }
}
source $::env(PROJECT_ROOT)/flow/rmc_top_eco/pins.tcl
eco_reroute $port_nets
eco_global_route $port_nets

# Parasitics: the port nets from their global routes, every other net from
# the base's extraction. read_spef drops whatever it does not name, so both
# go into one file a corner. The port nets' own entries in the extraction,
# which still hold the east-edge wires, are left out.
proc spef_names {path} {
  set names {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $in
  return $names
}

proc spef_merge {base ports target nets} {
  set skipped {}
  dict for {id name} [spef_names $base] {
    if {[dict exists $nets [string map {\\ {}} $name]]} {
      dict set skipped $id 1
    }
  }
  set out [open $target w]
  set in [open $base]
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set skip [dict exists $skipped $id]
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $in

  # Port nets from the estimate, which writes names in full and counts in
  # fF and kOhm where the extraction counts in pF and Ohm
  set in [open $ports]
  set keep 0
  set section ""
  while {[gets $in line] >= 0} {
    regexp {^\*(CONN|CAP|RES|END)} $line -> section
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set keep [dict exists $nets [string map {\\ {}} $name]]
      set line "*D_NET $name [expr {$total * 1e-3}]"
    } elseif {[string index $line 0] ne "*" && $section in {CAP RES} && [llength $line] >= 3} {
      set scale [expr {$section eq "CAP" ? 1e-3 : 1e3}]
      set line [join [lreplace $line end end [expr {[lindex $line end] * $scale}]]]
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
}

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/eco_ports.spef
foreach corner $::env(CORNERS) {
  set estimate $::env(RESULTS_DIR)/eco_estimate_$corner.spef
  spef_merge $::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_ports_$corner.spef $estimate $port_nets
  read_spef -corner $corner $estimate
}
stream_slacks "north edge, drivers as in the base (port nets from global route)"
report_checks -path_delay max -to $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -from $inputs -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Output drivers
# Only the cell that drives each output port may change, and only its size
# or flavour: every other cell is held for the repair.
set drivers {}
foreach port [$block getBTerms] {
  if {![string match m_axis_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}
utl::info FLW 995 "[dict size $drivers] cells drive the [llength $outputs] m_axis_* outputs."

# The base holds its port buffers and their nets (flow/rmc_top/port_buffers.tcl),
# so they are released for the sizing and held again after it.
set released {}
foreach port [$block getBTerms] {
  if {![string match m_axis_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $drivers [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach object $released {
  $object setDoNotTouch 1
}
stream_slacks "north edge, drivers sized"
report_checks -path_delay max -to $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1

global_route -start_incremental

# A sized cell that no longer fits moves to the nearest legal place; every
# other cell is locked where it stands.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $drivers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every added, resized or moved cell are routed again
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP BLOCK}} {
    continue
  }
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    if {[lrange [dict get $before $name] 1 end] ne [lrange $now 1 end]} {
      incr moved
    } else {
      incr resized
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $port_nets [$net getName]]} {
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
eco_reroute $touched
utl::info FLW 996 [format "ECO: %d cells added, %d moved, %d resized in place, %d removed; %.2f%% of the base's %d cells added or moved; %d port nets and %d others to route." \
  $added $moved $resized $removed [expr {100.0 * ($added + $moved) / $base_cells}] $base_cells \
  [dict size $port_nets] [dict size $touched]]

eco_global_route $port_nets -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} {
  utl::error FLW 997 "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_OUT)
orfs_write_sdc [file rootname $::env(ECO_OUT)].sdc
