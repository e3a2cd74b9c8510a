# What a revision changed against its base, in openroad: BASE and ODB (the
# revision) in, CHANGES out, one item a line (kind, name, detail, corners
# in um), for layout_image.py

proc read_block {path} {
  if {![file readable $path]} {
    utl::error FLW 1020 "No database at $path."
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    utl::error FLW 1020 "Cannot read the database $path: $message."
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    utl::error FLW 1020 "The database $path holds no design."
  }
  return [[$db getChip] getBlock]
}

proc pin_shapes {block} {
  set pins {}
  foreach port [$block getBTerms] {
    set shapes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$port getName] [lsort $shapes]
  }
  return $pins
}

# Fill is left out: the ECO removes it and places it again
proc cell_places {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $cells
}

# Each routed net as the sorted list of its segments and vias, so that two
# wires compare equal whatever order the router wrote them in
proc net_wires {block} {
  set wires {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        set layer [[$step cget -layer] getName]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer "$layer:[$via getName]"
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {[llength $shapes] > 0} {
      dict set wires [$net getName] [lsort $shapes]
    }
  }
  return $wires
}

proc um {dbu args} {
  set values {}
  foreach value $args {
    lappend values [format %.3f [expr {$value / double($dbu)}]]
  }
  return [join $values]
}

proc extent {shapes dbu} {
  lassign [lrange [lindex $shapes 0] 1 end] x0 y0 x1 y1
  foreach shape $shapes {
    lassign [lrange $shape 1 end] left bottom right top
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
  }
  return [um $dbu $x0 $y0 $x1 $y1]
}

# Base
set base [read_block $::env(BASE)]
set dbu [$base getDbUnitsPerMicron]
set base_pins [pin_shapes $base]
set base_cells [cell_places $base]
set base_wires [net_wires $base]

# Revision
set block [read_block $::env(ODB)]
if {[$block getDbUnitsPerMicron] != $dbu} {
  utl::error FLW 1021 "The base counts $dbu units a um, the revision [$block getDbUnitsPerMicron]."
}
set pins [pin_shapes $block]
set cells [cell_places $block]
set wires [net_wires $block]
set out [open $::env(CHANGES) w]

# Pins
set pins_moved 0
dict for {name shapes} $pins {
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq $shapes} {
    continue
  }
  incr pins_moved
  foreach shape $shapes {
    puts $out "pin $name [lindex $shape 0] [um $dbu {*}[lrange $shape 1 end]]"
  }
  if {[dict exists $base_pins $name]} {
    foreach shape [dict get $base_pins $name] {
      puts $out "pin-base $name [lindex $shape 0] [um $dbu {*}[lrange $shape 1 end]]"
    }
  }
}

# Cells
# A cell that both moved and changed its master counts as moved, as the
# ECO's own count (FLW-0996) does; its detail names both masters.
set added 0
set moved 0
set resized 0
set removed 0
dict for {name cell} $cells {
  lassign $cell master place box
  if {![dict exists $base_cells $name]} {
    puts $out "cell-added $name $master [um $dbu {*}$box]"
    incr added
    continue
  }
  lassign [dict get $base_cells $name] base_master base_place base_box
  set masters [expr {$master eq $base_master ? $master : "$base_master>$master"}]
  if {$place ne $base_place} {
    puts $out "cell-moved $name $masters [um $dbu {*}$box]"
    puts $out "cell-moved-base $name $base_master [um $dbu {*}$base_box]"
    incr moved
  } elseif {$master ne $base_master} {
    puts $out "cell-resized $name $masters [um $dbu {*}$box]"
    incr resized
  }
}
dict for {name cell} $base_cells {
  if {![dict exists $cells $name]} {
    lassign $cell master place box
    puts $out "cell-removed $name $master [um $dbu {*}$box]"
    incr removed
  }
}

# Nets
# A net new in the revision counts as rerouted. A base wire with no net of
# that name in the revision is a removed net, one whose net is still there
# is left unrouted.
set rerouted 0
dict for {name shapes} $wires {
  if {[dict exists $base_wires $name] && [dict get $base_wires $name] eq $shapes} {
    continue
  }
  incr rerouted
  set net [$block findNet $name]
  set kind [expr {[llength [$net getBTerms]] > 0 ? "port" : "other"}]
  puts $out "net $name $kind [extent $shapes $dbu]"
  foreach shape $shapes {
    puts $out "wire $name [lindex $shape 0] [um $dbu {*}[lrange $shape 1 end]]"
  }
  if {[dict exists $base_wires $name]} {
    foreach shape [dict get $base_wires $name] {
      puts $out "wire-base $name [lindex $shape 0] [um $dbu {*}[lrange $shape 1 end]]"
    }
  }
}
set nets_removed 0
set unrouted 0
dict for {name shapes} $base_wires {
  if {[dict exists $wires $name]} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    set change net-removed
    incr nets_removed
  } else {
    set change net-unrouted
    incr unrouted
  }
  set kind [expr {[llength [[$base findNet $name] getBTerms]] > 0 ? "port" : "other"}]
  puts $out "$change $name $kind [extent $shapes $dbu]"
  foreach shape $shapes {
    puts $out "wire-base $name [lindex $shape 0] [um $dbu {*}[lrange $shape 1 end]]"
  }
}
close $out

if {$pins_moved + $added + $moved + $resized + $removed + $rerouted + $nets_removed + $unrouted == 0} {
  file delete $::env(CHANGES)
  utl::error FLW 1022 "No change between $::env(BASE) and $::env(ODB)."
}
utl::info FLW 1023 "ECO changes: $pins_moved pins moved, $added cells added, $moved moved, $resized resized,\
 $removed removed, $rerouted nets rerouted, $nets_removed nets removed, $unrouted left unrouted."
