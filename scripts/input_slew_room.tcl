# Slew at the first cells behind a partition's inputs, with every input
# driven at SLEW ps: what the wire inside the partition adds to the limit
# that its views give the top. Reads LIBS, ODB and SPEF.

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set_input_transition $::env(SLEW) [all_inputs]

set loads {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input" || [get_full_name $port] eq "clk"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [list [get_property $pin slew_max] [get_full_name $port] [get_full_name $pin]]
    }
  }
}
if {![llength $loads]} {
  error "no input port drives a cell"
}

set loads [lsort -real -decreasing -index 0 $loads]
puts "[llength $loads] first cells behind the data inputs, driven at $::env(SLEW) ps"
foreach load [lrange $loads 0 4] {
  lassign $load slew port pin
  puts [format "  %.1f ps at %s from %s (+%.1f ps)" $slew $pin $port [expr {$slew - $::env(SLEW)}]]
}
