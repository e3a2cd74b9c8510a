# Tiny block for the pin order script: PINS (a pin list) in, ODB out
# The list gives the die as "die WIDTH HEIGHT" and then one pin a line as
# "NAME DIRECTION LAYER XLO YLO XHI YHI [power|ground]", all in um. It is
# written out as DEF and read back, which keeps the case off the database API.

suppress_message ORD 2011

set channel [open $::env(PINS)]
set lines [split [read $channel] "\n"]
close $channel

set name [file rootname [file tail $::env(PINS)]]
set die {}
set pins {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[lindex $line 0] eq "die"} {
    set die [lrange $line 1 2]
  } elseif {[llength $line] in {7 8}} {
    lappend pins $line
  } else {
    error "unreadable line in $::env(PINS): $line"
  }
}
if {[llength $die] != 2} {
  error "no die line in $::env(PINS)"
}

proc dbu {um} {
  return [expr {round($um * 1000)}]
}

# DEF
set def [file rootname $::env(ODB)].def
set out [open $def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $name ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;"
puts $out "DIEAREA ( 0 0 ) ( [dbu [lindex $die 0]] [dbu [lindex $die 1]] ) ;"
puts $out "PINS [llength $pins] ;"
set signals {}
set supplies {}
foreach pin $pins {
  lassign $pin pin_name direction layer xlo ylo xhi yhi use
  set special ""
  if {$use eq ""} {
    set use signal
    lappend signals $pin_name
  } else {
    set special " + SPECIAL"
    lappend supplies $pin_name
  }
  puts $out "- $pin_name + NET $pin_name$special + DIRECTION [string toupper $direction] + USE [string toupper $use]"
  puts $out "  + LAYER $layer ( [dbu $xlo] [dbu $ylo] ) ( [dbu $xhi] [dbu $yhi] ) + PLACED ( 0 0 ) N ;"
}
puts $out "END PINS"
if {[llength $supplies]} {
  puts $out "SPECIALNETS [llength $supplies] ;"
  foreach net $supplies {
    puts $out "- $net ( PIN $net ) + USE [string toupper [lindex [lsearch -inline -index 0 $pins $net] 7]] ;"
  }
  puts $out "END SPECIALNETS"
}
puts $out "NETS [llength $signals] ;"
foreach net $signals {
  puts $out "- $net ( PIN $net ) ;"
}
puts $out "END NETS\nEND DESIGN"
close $out

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def $def
write_db $::env(ODB)
