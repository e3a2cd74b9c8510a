# Hand-off views read back in a fresh session: a block's LEF and Liberty, or
# one mode's SDC with the netlist and SPEF

set cell $::env(HANDOFF_CELL)
set dir $::env(HANDOFF_DIR)
set failures {}

# Runs a read command and fails on anything it warns about
proc read_quietly {args} {
  sta::redirect_string_begin
  set status [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    lappend ::failures "[lindex $args 0] [file tail [lindex $args end]]: $message"
  } elseif {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    lappend ::failures "[lindex $args 0] [file tail [lindex $args end]]: $line"
  }
}

proc finish {what} {
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts "  $failure"
    }
    utl::error FLW 987 "$what of $::cell in $::dir did not read back."
  }
  puts "PASS handoff-check $::cell $what"
}

if {[info exists ::env(HANDOFF_MODE)]} {
  # One mode's constraints on the netlist, with the parasitics
  set mode $::env(HANDOFF_MODE)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_verilog $dir/$cell.v
  link_design $cell
  read_quietly read_spef $dir/$cell.spef
  read_quietly read_sdc $dir/${cell}_$mode.sdc
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  puts "  clocks: $clocks"
  if {![llength $clocks]} {
    lappend failures "${cell}_$mode.sdc defines no clock"
  }
  finish "$mode constraints, netlist and parasitics"
} else {
  # LEF, and the signal pins of its macro
  read_lef $::env(TECH_LEF)
  read_lef $dir/$cell.lef
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 988 "$dir/$cell.lef holds no macro $cell."
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  puts "  $cell.lef: [llength $lef_pins] signal pins, supply pins [join $supplies {, }],\
    [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

  # Liberty of each corner, with the same pins as the LEF
  foreach corner {slow typical fast} {
    set file $dir/${cell}_$corner.lib
    read_quietly read_liberty $file
    set library [sta::find_liberty ${cell}_$corner]
    if {$library eq "NULL"} {
      lappend failures "[file tail $file] holds no library ${cell}_$corner"
      continue
    }
    set liberty_cell [$library find_liberty_cell $cell]
    if {$liberty_cell eq "NULL"} {
      lappend failures "[file tail $file] holds no cell $cell"
      continue
    }
    set pins {}
    set ports [$liberty_cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port has_members]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend pins [[$members next] name]
        }
        $members finish
      } elseif {![$port is_pwr_gnd]} {
        lappend pins [$port name]
      }
    }
    $ports finish

    # write_timing_model gives a block's supply pins as data inputs
    set signals {}
    set supply_inputs {}
    foreach pin $pins {
      if {$pin in $supplies} {
        lappend supply_inputs $pin
      } else {
        lappend signals $pin
      }
    }
    set pins [lsort $signals]
    puts "  [file tail $file]: [llength $pins] signal pins, supply pins as inputs:\
      [expr {[llength $supply_inputs] ? [join $supply_inputs {, }] : "none"}]"
    if {$pins ne $lef_pins} {
      lappend failures "[file tail $file] and $cell.lef differ in their pins"
    }
  }
  finish "LEF and Liberty"
}
