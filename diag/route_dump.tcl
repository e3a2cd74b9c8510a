# A routed database as text for diag/route_diff.py, in openroad: ODB in,
# DUMP out. One line a cell (name, master, type, origin, orientation, box),
# and for each signal or clock net its type, port count, connections,
# wire shapes and global-route guides, in database units.
if {![file readable $::env(ODB)]} {
  error "no database at $::env(ODB)"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
if {[$db getChip] eq "NULL"} {
  error "$::env(ODB) holds no design"
}
set block [[$db getChip] getBlock]
set out [open $::env(DUMP) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} { continue }
  set box [$inst getBBox]
  puts $out "cell [$inst getName] [[$inst getMaster] getName] $type [$inst getLocation] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# The wire walk of scripts/eco_changes.tcl, which is part of the own
# checks' stage keys and so stays as released
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  puts $out "net [$net getName] [$net getSigType] [llength [$net getBTerms]]"
  foreach iterm [$net getITerms] {
    puts $out "i [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        set layer [[$step cget -layer] getName]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer "$layer:[$via getName]"
        }
        puts $out "w $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "g [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
