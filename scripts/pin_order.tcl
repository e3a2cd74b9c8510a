# Pin order of a block for the level above, in openroad: ODB in, CSV out

if {![file exists $::env(ODB)] || [file size $::env(ODB)] == 0} {
  utl::error FLW 980 "No database at $::env(ODB)."
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Edge of each signal pin
# Supply pins are straps over the whole grid and belong to no edge, so they
# are counted and left out of the order.
set rows {}
set supplies {}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    lappend problems "$name has [llength $shapes] placed pin shapes, not one"
    continue
  }
  set box [lindex $shapes 0]
  set edges {}
  if {[$box yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$box xMax] == [$die xMax]} {
    lappend edges east
  }
  if {[$box yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[$box xMin] == [$die xMin]} {
    lappend edges west
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
    && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  if {!$inside || [llength $edges] != 1} {
    set where [expr {$inside ? "off the die edge" : "outside the die"}]
    if {[llength $edges] > 1} {
      set where "on the [join $edges { and }] edges at once"
    }
    lappend problems [format "%s at (%.3f, %.3f) um is %s" $name $x $y $where]
    continue
  }
  set edge [lindex $edges 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "  $problem"
  }
  utl::error FLW 981 "Pins of [$block getName] not on exactly one die edge: [llength $problems]."
}
if {![llength $rows]} {
  utl::error FLW 982 "[$block getName] has no signal pin."
}

# Order along each edge, west to east on north and south, south to north on east and west
set out [open $::env(OUT) w]
puts $out "pin,direction,edge,layer,order,x_um,y_um"
set counts {}
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -dictionary -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge along name direction layer x y
    incr order
    puts $out [format "%s,%s,%s,%s,%d,%.3f,%.3f" $name $direction $edge $layer $order $x $y]
  }
  lappend counts "$order $edge"
}
close $out
puts "[$block getName]: [llength $rows] pins ([join $counts {, }]); supply pins left out: [llength $supplies]"
