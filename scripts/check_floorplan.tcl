# Floorplan and scan rules for a placed level, in openroad: LEVEL, DESIGN (.odb,
# or .def with LEFS) and CONFIG are needed, SYNTH_STAT is optional

set failures 0

proc report {rule passed detail} {
  global failures
  if {$passed} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Last value given to a variable in a config.mk
proc setting {name} {
  set value ""
  set file [open $::env(CONFIG)]
  foreach line [split [read $file] "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*\$" $line -> found]} {
      set value $found
    }
  }
  close $file
  return $value
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

proc close_to {a b {tolerance 0.001}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Load
proc load_design {} {
  set design $::env(DESIGN)
  if {![file exists $design]} {
    error "no design at $design"
  }
  if {[file extension $design] eq ".def"} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    read_def $design
  } else {
    read_db $design
  }
}

# Utilization counts cells, taps and macros over the core on the final
# layout. A routed layout is judged on what it holds. Before routing, the
# outline is judged on the plan: macros plus the synthesized cells grown by
# the factor that the routed partition showed (doc/plan.rst).
set growth 1.15

proc synthesized_cell_area {} {
  if {![info exists ::env(SYNTH_STAT)] || $::env(SYNTH_STAT) eq ""} {
    error "SYNTH_STAT is not set"
  }
  if {![file exists $::env(SYNTH_STAT)]} {
    error "no synthesis report at $::env(SYNTH_STAT)"
  }
  set file [open $::env(SYNTH_STAT)]
  set text [read $file]
  close $file

  # Totals follow the hierarchy table
  set text [string range $text [string first "=== design hierarchy ===" $text] end]
  if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> total]} {
    error "no chip area in $::env(SYNTH_STAT)"
  }
  set macro_area 0.0
  foreach name [lsort -unique [lmap macro [macros] { [$macro getMaster] getName }]] {
    if {![regexp "\\n\\s*\\d+\\s+(\[0-9.eE+\]+)\\s+$name\\s*\\n" $text -> area]} {
      error "no area of $name in $::env(SYNTH_STAT)"
    }
    set macro_area [expr {$macro_area + $area}]
  }
  return [expr {$total - $macro_area}]
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      return 1
    }
  }
  return 0
}

# The band is what snapping the core up to the site and row grid explains:
# one step across and one step up.
proc check_utilization {target step_x step_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set core_area [expr {$width * $height}]
  set band [expr {$target * ($step_x / $width + $step_y / $height)}]

  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {[routed]} {
    set basis "routed cells"
    set percent [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
  } else {
    if {[catch {synthesized_cell_area} cells]} {
      report utilization 0 $cells
      return
    }
    set basis [format "%.0f um2 of synthesized cells x %g" $cells $::growth]
    set percent [expr {100.0 * ($macro_area + $::growth * $cells) / $core_area}]
    puts [format "INFO utilization: placed %.1f%%" [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
  }
  report utilization [expr {abs($percent - $target) <= $band}] \
    [format "%.1f%% of %.0f um2 from %s (target %g%%, allowed %.1f to %.1f%%)" $percent $core_area \
      $basis $target [expr {$target - $band}] [expr {$target + $band}]]
}

proc check_core_aspect {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set aspect [expr {$height / $width}]
  report "core aspect" [expr {abs($aspect - 2.0) <= 0.02}] [format "%.3f x %.3f um, %.3f to 1" $width $height $aspect]
}

# No cell inside a macro's halo
proc check_keepouts {} {
  set block [ord::get_db_block]
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  if {$halo_x eq "" || $halo_y eq ""} {
    report keep-outs 0 "MACRO_ROWS_HALO_X and _Y are not set in $::env(CONFIG)"
    return
  }
  set zones {}
  foreach macro [macros] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    lappend zones [list [$macro getName] [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
      [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach zone $zones {
      lassign $zone name zx0 zy0 zx1 zy1
      if {$x0 < $zx1 - 0.001 && $x1 > $zx0 + 0.001 && $y0 < $zy1 - 0.001 && $y1 > $zy0 + 0.001} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
  report keep-outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $halo_x x $halo_y um of a macro"}]
}

# Pins on one edge
proc pin_edge {port} {
  set die [box_um [[ord::get_db_block] getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set edges {}
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box_um $shape] x0 y0 x1 y1
      if {[close_to $y0 $dy0]} { lappend edges south }
      if {[close_to $y1 $dy1]} { lappend edges north }
      if {[close_to $x0 $dx0]} { lappend edges west }
      if {[close_to $x1 $dx1]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc signal_ports {} {
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      lappend ports $port
    }
  }
  return $ports
}

proc check_pin_side {rule pattern edge {low ""} {high ""}} {
  set wrong {}
  set count 0
  foreach port [signal_ports] {
    if {![string match $pattern [$port getName]]} {
      continue
    }
    incr count
    set edges [pin_edge $port]
    lassign [pin_centre $port] x y
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$edges ne $edge || ($low ne "" && ($along < $low || $along > $high))} {
      lappend wrong "[$port getName] ([join $edges ,] at [format %.2f $along])"
    }
  }
  set span [expr {$low eq "" ? "" : [format " between %.1f and %.1f um" $low $high]}]
  if {$count == 0} {
    report $rule 0 "no port matches $pattern"
  } else {
    report $rule [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "[llength $wrong] of $count off the $edge edge$span, first [lindex $wrong 0]" : "$count ports on the $edge edge$span"}]
  }
}

proc check_clock_pin {name edge} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
  lassign [pin_centre $port] x y
  set middle [expr {($dx0 + $dx1) / 2}]
  report "clock pin" [expr {[pin_edge $port] eq $edge && abs($x - $middle) <= 0.25}] \
    [format "%s on the %s edge at %.3f um, the edge's centre is %.3f" $name [pin_edge $port] $x $middle]
}

# Partition macros: two SRAM columns and the coefficient macros at mid height
proc check_partition_macros {} {
  lassign [box_um [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  set samples [instances_of fakeram_256x64]
  if {[llength $samples] != 8} {
    report "macro columns" 0 "[llength $samples] fakeram_256x64, expected 8"
    return
  }
  set wrong {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set west [lindex $samples $bank]
    set east [lindex $samples [expr {$bank + 4}]]
    lassign [box_um [$west getBBox]] wx0 wy0 wx1 wy1
    lassign [box_um [$east getBBox]] ex0 ey0 ex1 ey1
    if {![close_to $wx0 $cx0] || [$west getOrient] ne "MY"} {
      lappend wrong "set A bank $bank [$west getName] is [$west getOrient] at x [format %.3f $wx0], not MY flush west"
    }
    if {![close_to $ex1 $cx1] || [$east getOrient] ne "R0"} {
      lappend wrong "set B bank $bank [$east getName] is [$east getOrient] ending at x [format %.3f $ex1], not R0 flush east"
    }
    if {![close_to $wy0 $ey0]} {
      lappend wrong "bank $bank stands at [format %.3f $wy0] in set A and [format %.3f $ey0] in set B"
    }
  }
  report "macro columns" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[lindex $wrong 0] ([llength $wrong] faults)" : "set A flush west (MY), set B flush east (R0), banks level"}]

  set middle [expr {($cy0 + $cy1) / 2}]
  set wrong {}
  set coefficients [instances_of fakeram7_64x28]
  foreach macro $coefficients {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set between [expr {$x0 >= $cx0 + 16.72 && $x1 <= $cx1 - 16.72}]
    if {!$between || abs(($y0 + $y1) / 2 - $middle) > 10.0} {
      lappend wrong "[$macro getName] at [format {%.1f %.1f} $x0 $y0]"
    }
  }
  report "coefficient macros" [expr {[llength $coefficients] > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "off the middle at mid height: [join $wrong {, }]" : "[llength $coefficients] in the logic within 10 um of mid height"}]
}

# Macros inside the core, on the grid, apart and fixed
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
  set wrong {}
  set all [macros]
  foreach macro $all {
    set box [$macro getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 < $cx0 - 0.001 || $y0 < $cy0 - 0.001 || $x1 > $cx1 + 0.001 || $y1 > $cy1 + 0.001} {
      lappend wrong "[$macro getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend wrong "[$macro getName] is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      lappend wrong "[$macro getName] is [$macro getPlacementStatus], not fixed"
    }
    foreach other $all {
      if {[string compare [$macro getName] [$other getName]] >= 0} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$x0 < $ox1 - 0.001 && $x1 > $ox0 + 0.001 && $y0 < $oy1 - 0.001 && $y1 > $oy0 + 0.001} {
        lappend wrong "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  report "macros legal" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[lindex $wrong 0] ([llength $wrong] faults)" : "[llength $all] macros in the core, on the grid, apart and fixed"}]
}

# Every supply pin on its net, and a grid on each net
proc check_supply {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      lappend loose "no grid on $name"
    }
  }
  report supply [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] loose, first [lindex $loose 0]" : "every supply pin is on its net and both nets have a grid"}]
}

# Scan chains, traced from each scan input to its output
proc buffer_like {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

# Sinks of a net, looking through buffers: iterms and bterms
proc sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found $port
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[buffer_like $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

proc scan_inputs_of {sinks} {
  set found {}
  foreach sink $sinks {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      lappend found $sink
    }
  }
  return $found
}

proc check_scan {in_name out_name chains enable_name} {
  set block [ord::get_db_block]
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr plain
    }
  }
  set wrong {}
  if {$plain} {
    lappend wrong "$plain registers are not scan flip-flops"
  }

  set lengths {}
  foreach chain $chains {
    set port [$block findBTerm "$in_name\[$chain\]"]
    set end [$block findBTerm "$out_name\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
      lappend wrong "chain $chain has no ports"
      continue
    }
    set next [scan_inputs_of [sinks [$port getNet]]]
    set length 0
    set reached 0
    while {[llength $next] == 1} {
      set flop [[lindex $next 0] getInst]
      if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} {
        lappend wrong "chain $chain meets [$flop getName] twice"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend wrong "chain $chain stops at [$flop getName] with no QN net"
        break
      }
      set after [sinks $net]
      if {$end in $after} {
        set reached 1
        break
      }
      set next [scan_inputs_of $after]
    }
    if {!$reached} {
      lappend wrong "chain $chain breaks after $length flip-flops ([llength $next] scan inputs follow)"
    }
    lappend lengths $length
  }

  set missed 0
  dict for {name used} $flops {
    if {!$used} {
      incr missed
    }
  }
  if {$missed} {
    lappend wrong "$missed scan flip-flops are on no chain"
  }

  set enable [$block findBTerm $enable_name]
  set enabled {}
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    foreach sink [sinks [$enable getNet]] {
      if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SE"
          && [dict exists $flops [[$sink getInst] getName]]} {
        dict set enabled [[$sink getInst] getName] 1
      }
    }
  }
  set free [expr {[dict size $flops] - [dict size $enabled]}]
  if {$free} {
    lappend wrong "$free scan flip-flops have SE off $enable_name"
  }

  report "scan chains" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[lindex $wrong 0] ([llength $wrong] faults)" : "chains [join $chains {, }] of [join $lengths {, }] flip-flops, all enabled by $enable_name"}]
}

# Routing layers: the flow's setting, the pins and any wires
proc check_layers {top_layer {top_supply_layer ""}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set wrong {}
  set setting [setting MAX_ROUTING_LAYER]
  if {$setting ne $top_layer} {
    lappend wrong "MAX_ROUTING_LAYER is '$setting'"
  }
  foreach port [signal_ports] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
          lappend wrong "[$port getName] has a pin on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend wrong "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  if {$top_supply_layer ne ""} {
    set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            continue
          }
          set layer [$shape getTechLayer]
          if {[$layer getRoutingLevel] > $supply_limit} {
            lappend wrong "$name has a strap on [$layer getName]"
            break
          }
        }
      }
    }
  }
  report "routing layers" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[lindex $wrong 0] ([llength $wrong] faults)" : "signals up to $top_layer[expr {$top_supply_layer eq "" ? "" : ", supply up to $top_supply_layer"}]"}]
}

# Sites and M5 tracks across, rows and M4 tracks up
proc check_partition {} {
  check_utilization 54 0.432 2.16
  check_core_aspect
  check_keepouts
  check_macros_legal
  check_partition_macros
  check_pin_side "pin sides" * south
  check_clock_pin clk south
  check_scan scan_in scan_out {0 1 2 3} scan_en
  check_layers M6 M6
  check_supply
}

# Top: partitions in two rows on the spine
proc partition_boxes {} {
  set boxes {}
  foreach inst [instances_of rmc_bank] {
    if {[regexp {u_bank_(\d+)$} [$inst getName] -> index]} {
      dict set boxes $index [concat [box_um [$inst getBBox]] [$inst getOrient]]
    }
  }
  return $boxes
}

proc check_partitions {} {
  set boxes [partition_boxes]
  set wrong {}
  if {[dict size $boxes] != 8} {
    report partitions 0 "[dict size $boxes] partitions u_bank_0 to u_bank_7, expected 8"
    return
  }
  for {set index 0} {$index < 8} {incr index} {
    lassign [dict get $boxes $index] x0 y0 x1 y1 orient
    set row_start [expr {$index < 4 ? 0 : 4}]
    lassign [dict get $boxes $row_start] rx0 ry0
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {$orient ne $wanted} {
      lappend wrong "u_bank_$index is $orient, not $wanted"
    }
    if {![close_to $y0 $ry0]} {
      lappend wrong "u_bank_$index is out of its row"
    }
    if {$index % 4 && $x0 <= [lindex [dict get $boxes [expr {$index - 1}]] 0]} {
      lappend wrong "u_bank_$index is not east of u_bank_[expr {$index - 1}]"
    }
  }
  set south_top [lindex [dict get $boxes 4] 3]
  set north_bottom [lindex [dict get $boxes 0] 1]
  if {$north_bottom <= $south_top} {
    lappend wrong "the north row (u_bank_0 to 3) is not above the south row"
  }
  report partitions [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[lindex $wrong 0] ([llength $wrong] faults)" : [format "north row R0, south row MX, spine %.2f um" [expr {$north_bottom - $south_top}]]}]
}

proc check_channels {limit} {
  set boxes [partition_boxes]
  set widths {}
  set wrong {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set width [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
      lappend widths [format %.2f $width]
      if {$width > $limit + 0.001} {
        lappend wrong "u_bank_$west to u_bank_$east: [format %.2f $width] um"
      }
    }
  }
  report "channel widths" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[join $wrong {, }] (at most $limit um)" : "[join $widths {, }] um (at most $limit)"}]
}

# Routing obstructions on a layer cover a box
proc covered {layer_name x0 y0 x1 y1} {
  set area 0.0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    lassign [box_um $box] ox0 oy0 ox1 oy1
    set dx [expr {min($x1, $ox1) - max($x0, $ox0)}]
    set dy [expr {min($y1, $oy1) - max($y0, $oy0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return [expr {$area >= 0.999 * ($x1 - $x0) * ($y1 - $y0)}]
}

proc check_corridor {} {
  set boxes [partition_boxes]
  lassign [box_um [[ord::get_db_block] getDieArea]] dx0 dy0 dx1 dy1
  set wrong {}
  foreach index {2 3} {
    lassign [dict get $boxes $index] x0 y0 x1 y1
    if {![covered M7 $x0 $y0 $x1 $y1]} {
      lappend wrong "M7 over u_bank_$index is open to signals"
    }
  }
  set east [lindex [dict get $boxes 3] 2]
  set spine_bottom [lindex [dict get $boxes 4] 3]
  if {![covered M7 $east $spine_bottom $dx1 $dy1]} {
    lappend wrong "M7 in the east margin is open to signals"
  }
  report "M7 corridor" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {, }] : "M7 kept free over u_bank_2, u_bank_3 and the east margin"}]
}

proc check_top {} {
  set boxes [partition_boxes]
  check_partitions
  check_channels 12
  check_keepouts
  check_macros_legal
  if {[dict size $boxes] == 8} {
    set spine_bottom [lindex [dict get $boxes 4] 3]
    set spine_top [lindex [dict get $boxes 0] 1]
    set channel_left [lindex [dict get $boxes 5] 2]
    set channel_right [lindex [dict get $boxes 6] 0]
    check_pin_side "input pins" s_axis_* west $spine_bottom $spine_top
    check_pin_side "output pins" m_axis_* east $spine_bottom $spine_top
    check_pin_side "clock pin" clk west $spine_bottom $spine_top
    check_pin_side "ring pins" ring_* south $channel_left $channel_right
    check_pin_side "scan pins" scan_* south $channel_left $channel_right
    check_corridor
  }
  check_scan scan_in scan_out {8 9} scan_en
  check_layers M7
  check_supply
}

if {[catch {
  load_design
  switch $::env(LEVEL) {
    rmc_bank { check_partition }
    rmc_top { check_top }
    default { error "unknown LEVEL $::env(LEVEL)" }
  }
} message]} {
  puts "FAIL check: $message"
  exit 1
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures rules"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
