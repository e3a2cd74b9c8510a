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
# The base holds its port buffers and their nets dont-touch, which
# forbids the reconnection, so the marks come off for it.
proc eco_reroute {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
}

source $::env(PROJECT_ROOT)/flow/rmc_top/plan.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_north [expr {round([lindex [spine_span] 1] * $dbu)}]

# With RMC_ECO_PORT_LAYERS set (such as M6-M7), the global routes made in
# the first incremental pass, which are the port nets' and those of the
# nets changed at m_axis_tready, keep to those layers. The router takes its
# layer range when the incremental pass starts, so the range is set here and
# returned to the whole stack before the second pass.
remove_fillers
if {[env_var_exists_and_non_empty RMC_ECO_PORT_LAYERS]} {
  set_routing_layers -signal $::env(RMC_ECO_PORT_LAYERS) -clock M6-M7
  utl::info FLW 1003 "First incremental global route on $::env(RMC_ECO_PORT_LAYERS)."
}
global_route -start_incremental

# m_axis_tready. At the base's east edge these inputs reach their logic in
# the spine after a few um, and hold repair padded them with buffers. From
# the north edge about 245 um of wire lies ahead of that logic, which both
# misses setup (about -93 ps with the padding) and leaves hold some 100 ps
# to spare. So the buffers on each port's net, up to its first logic cell,
# are removed, and a strong buffer beside the pin drives the long wire.
proc buffer_tree {net} {
  set names {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend names [$inst getName]
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
  return $names
}

set tready_ports {}
foreach port [$block getBTerms] {
  if {[string match m_axis_tready* [$port getName]]} {
    lappend tready_ports $port
  }
}
set padding {}
foreach port $tready_ports {
  lappend padding {*}[buffer_tree [$port getNet]]
}
# Each buffer's loads go to its input net. The resizer's remove_buffers
# would merge the two nets' global routes, and on this database it stops
# with GRT-0703, so the buffers are taken out in the database and the
# router routes the changed nets again.
foreach name $padding {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 1002 "Buffer $name drives a port."
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
utl::info FLW 998 "[llength $padding] buffers removed from [llength $tready_ports] m_axis_tready inputs."

set tready_buffers {}
set tready_repeaters {}
foreach port $tready_ports {
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    lappend loads [get_pins [$iterm getName]]
  }
  set name "eco_buffer_[string map {[ _ ] {}} [$port getName]]"
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(RMC_ECO_TREADY_BUFFER) \
    -load_pins $loads -buffer_name $name]]
  if {$buffer eq "NULL"} {
    utl::error FLW 999 "No buffer for [$port getName]."
  }
  dict set tready_buffers [$port getName] $buffer
}

# New pins
source $::env(PROJECT_ROOT)/flow/rmc_top_eco/pins.tcl

# Each tready buffer beside its pin, two um inside the core's north edge,
# and its repeaters evenly down the east margin to the spine. The pins stand
# over the margin, and detailed placement later puts each cell on a row.
set top [expr {[$core yMax] - 2 * $dbu}]
set repeaters $::env(RMC_ECO_TREADY_REPEATERS)
dict for {name buffer} $tready_buffers {
  set port [$block findBTerm $name]
  set x [expr {min([[$port getBBox] xCenter], [$core xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x $top
  $buffer setPlacementStatus PLACED
  set chain $buffer
  dict set tready_repeaters $name {}
  for {set index 1} {$index <= $repeaters} {incr index} {
    set y [expr {$top - ($top - $spine_north) * $index / ($repeaters + 1)}]
    set loads {}
    foreach iterm [[[$chain findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    set chain [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(RMC_ECO_TREADY_BUFFER) \
      -load_pins $loads -buffer_name "eco_buffer_[string map {[ _ ] {}} $name]_$index"]]
    $chain setLocation $x $y
    $chain setPlacementStatus PLACED
    dict lappend tready_repeaters $name $chain
  }
}
utl::info FLW 1000 "[dict size $tready_buffers] m_axis_tready inputs buffered with $::env(RMC_ECO_TREADY_BUFFER) at the north edge; repeaters on each: $repeaters."

# With RMC_ECO_TREADY_SPACING set (in um), the wires from the tready buffers
# and repeaters keep that spacing on M6 and M7, which are the layers of their
# long runs. Beside the packed output tracks the 107 um from each buffer to
# its repeater came out with 0.11 to 0.29 fF/um (0.22 on average), and with
# 0.064 um of spacing with 0.16 to 0.26 (0.19), where the estimate counts
# 0.147 (runs/024).
if {[env_var_exists_and_non_empty RMC_ECO_TREADY_SPACING]} {
  set spacing $::env(RMC_ECO_TREADY_SPACING)
  create_ndr -name tready_spacing -spacing "M6:$spacing M7:$spacing"
  set spaced 0
  dict for {name buffer} $tready_buffers {
    foreach cell [list $buffer {*}[dict get $tready_repeaters $name]] {
      assign_ndr -ndr tready_spacing -net [[[$cell findITerm Y] getNet] getName]
      incr spaced
    }
  }
  utl::info FLW 1015 "$spaced tready wires keep $spacing um on M6 and M7."
}

set port_nets {}
foreach port [$block getBTerms] {
  if {[string match m_axis_* [$port getName]]} {
    dict set port_nets [[$port getNet] getName] [$port getNet]
  }
}
dict for {name buffer} $tready_buffers {
  foreach cell [list $buffer {*}[dict get $tready_repeaters $name]] {
    set wire [[$cell findITerm Y] getNet]
    dict set port_nets [$wire getName] $wire
  }
}
eco_reroute $port_nets
eco_global_route $port_nets

# Where the router put the port nets: guide length on each layer, in um,
# the long way of each guide box
proc guide_layers {nets} {
  set lengths {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name net} $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      dict incr lengths [[$guide getLayer] getName] [expr {round($length)}]
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text "$layer [dict get $lengths $layer] um"
  }
  utl::info FLW 1005 "Port nets' guides: [join $text {, }]."
}
guide_layers $port_nets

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

# With RMC_ECO_WIRE_CAP set (fF/um), M6 and M7 count that capacitance in
# the port nets' estimate, in place of the platform's 0.176 and 0.147. Beside
# the packed output tracks the extraction gave the tready wires from buffer
# to repeater up to 0.29 fF/um, and the sizing that aims at the estimate
# stopped 32 to 61 ps short of it (runs/023, runs/024). Unset by default:
# no build has been routed with it.
# set_layer_rc with only a capacitance leaves the layer without resistance,
# so each layer's resistance is taken again from the platform's setRC.tcl.
proc eco_estimate {} {
  if {[env_var_exists_and_non_empty RMC_ECO_WIRE_CAP]} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set rc [read $channel]
    close $channel
    foreach layer {M6 M7} {
      if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $rc -> resistance]} {
        utl::error FLW 1016 "No resistance of $layer in setRC.tcl."
      }
      set_layer_rc -layer $layer -resistance $resistance -capacitance $::env(RMC_ECO_WIRE_CAP)
    }
  }
  estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/eco_ports.spef
  foreach corner $::env(CORNERS) {
    set estimate $::env(RESULTS_DIR)/eco_estimate_$corner.spef
    spef_merge $::env(ECO_SPEF) $::env(RESULTS_DIR)/eco_ports_$corner.spef $estimate $::port_nets
    read_spef -corner $corner $estimate
  }
}
proc stream_reports {} {
  report_checks -path_delay max -to $::outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -from $::inputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -from $::inputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
eco_estimate
stream_slacks "north edge, drivers as in the base (port nets from global route)"
stream_reports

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

# The logic that the tready wires feed, up to RMC_ECO_TREADY_DEPTH cells
# deep and not past a register, may be sized too. The tready buffers keep
# their size.
proc logic_cone {net depth} {
  set cells {}
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
            || [dict exists $cells [$inst getName]]} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cells]
}
set cone 0
dict for {name buffer} $tready_buffers {
  set last [lindex [list $buffer {*}[dict get $tready_repeaters $name]] end]
  foreach cell [logic_cone [[$last findITerm Y] getNet] $::env(RMC_ECO_TREADY_DEPTH)] {
    if {![dict exists $drivers $cell]} {
      dict set drivers $cell 1
      incr cone
    }
  }
}
utl::info FLW 1001 "$cone cells after the m_axis_tready wires may be sized too."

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
stream_slacks "north edge, drivers sized (the repair's own estimate)"
# Resized cells keep their wires, so the extraction still holds for their
# nets, and the port nets' global routes are estimated again.
eco_estimate
stream_slacks "north edge, drivers sized (port nets from global route)"
stream_reports

# RMC_ECO_TRIAL=1 ends the run at the estimates, before any cell moves
if {[env_var_equals RMC_ECO_TRIAL 1]} {
  utl::info FLW 1004 "Trial: the estimates above are the result; nothing is written."
  exit
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

# A sized cell that no longer fits moves to the nearest legal place, and
# the tready buffers to theirs; every other cell is locked where it stands.
set locked {}
set unlocked {}
dict for {name buffer} $tready_buffers {
  foreach cell [list $buffer {*}[dict get $tready_repeaters $name]] {
    dict set unlocked [$cell getName] 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $drivers $name] && ![dict exists $unlocked $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# The global router takes the output nets round through the margins on M2
# to M5, some 450 um of thin metal for 230 um of distance (FLW-1005 in the
# trials), because M7 over the partitions holds too few tracks in its grid.
# Each pin has an M7 track of its own down to the spine (pins.tcl), so the
# output nets' guides are written here: a via stack at the port buffer, an
# M6 jog along the spine to the pin's column, and M7 up to the pin. The boxes
# are a few GCells wide to leave the detailed router some choice.
proc gcell_span {grid_lines low high} {
  set first 0
  set last [expr {[llength $grid_lines] - 1}]
  for {set index 0} {$index < [llength $grid_lines]} {incr index} {
    if {[lindex $grid_lines $index] <= $low} {
      set first $index
    }
    if {[lindex $grid_lines $index] > $high} {
      set last $index
      break
    }
  }
  return [list [lindex $grid_lines $first] [lindex $grid_lines $last]]
}

proc port_guides {net driver port margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  lappend columns [[$block getDieArea] xMax]
  set rows [$grid getGridY]
  lappend rows [[$block getDieArea] yMax]
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set reach [expr {$margin * $pitch}]

  set source [$driver getBBox]
  set sink [$port getBBox]
  set source_x [$source xCenter]
  set source_y [$source yCenter]
  set sink_x [$sink xCenter]
  lassign [gcell_span $columns [expr {$source_x - $reach}] [expr {$source_x + $reach}]] stack_left stack_right
  lassign [gcell_span $rows [expr {$source_y - $reach}] [expr {$source_y + $reach}]] jog_bottom jog_top
  lassign [gcell_span $columns [expr {min($source_x, $sink_x) - $reach}] [expr {max($source_x, $sink_x) + $reach}]] jog_left jog_right
  lassign [gcell_span $columns [expr {$sink_x - $reach}] [expr {$sink_x + $reach}]] column_left column_right
  set die_top [[$block getDieArea] yMax]

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set stack [odb::Rect]
  $stack init $stack_left $jog_bottom $stack_right $jog_top
  set jog [odb::Rect]
  $jog init $jog_left $jog_bottom $jog_right $jog_top
  set column [odb::Rect]
  $column init $column_left $jog_bottom $column_right $die_top
  set layers {M1 M2 M3 M4 M5 M6 M7}
  for {set index 0} {$index < 5} {incr index} {
    set layer [$tech findLayer [lindex $layers $index]]
    set above [$tech findLayer [lindex $layers [expr {$index + 1}]]]
    odb::dbGuide_create $net $layer $above $stack 0
    if {$index > 0} {
      odb::dbGuide_create $net $layer [$tech findLayer [lindex $layers [expr {$index - 1}]]] $stack 0
    }
  }
  odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M5] $jog 0
  odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M7] $jog 0
  odb::dbGuide_create $net [$tech findLayer M7] [$tech findLayer M6] $column 0
}

if {![env_var_equals RMC_ECO_PORT_GUIDES 0]} {
  set written 0
  foreach port [$block getBTerms] {
    if {![string match m_axis_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1008 "No driver on [$net getName]."
    }
    port_guides $net $driver $port $::env(RMC_ECO_GUIDE_MARGIN)
    incr written
  }
  utl::info FLW 1009 "Guides of $written output nets written: M6 in the spine, M7 to the pins."
  guide_layers $port_nets
}

source $::env(PROJECT_ROOT)/flow/lib/eco_route.tcl

# The clock tree is frozen in the ECO. The router draws a net with a
# non-default rule tapered at its pins, and in a later run holds those same
# wires to the rule's spacing: it marks pin wires that the LEF accepts and
# its repair iterations reroute the clock nets (runs/029). So the clock nets
# that keep their wires route without their rule, and get it back as soon
# as each detailed_route of eco_detailed_route returns.
rename detailed_route eco_route_cmd
proc detailed_route {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && $rule ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend held $net $rule
    }
  }
  utl::info FLW 1033 "[expr {[llength $held] / 2}] routed clock nets route without their non-default rule."
  set status [catch {eco_route_cmd {*}$args} result options]
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
  }
  return -options $options $result
}
eco_detailed_route
orfs_write_sdc [file rootname $::env(ECO_OUT)].sdc
