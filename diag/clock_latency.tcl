# Clock arrivals at the loads of named nets and at every register and
# partition clock pin of rmc_top, one corner a session, in sta. The
# partitions are read as their timing views, so only the top's own nets count.
#   CORNER   slow or fast
#   NETLIST, SPEF, SDC   the top's netlist, extraction and constraints
#   BANK_LIB  the partition's view of that corner
#   NETS     a file of net names, one a line
#   OUT      the table written: kind (net for a load of a named net, driver
#            for its driver, register, partition), name, pin, clock, early
#            and late arrival in ps
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
suppress_msg 1212 198
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib*]
    if {[llength $files] != 1} {
      error "no single Liberty file for $group ${vt}VT at $tag in $kit"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x64 fakeram7_64x28} {
  read_liberty $kit/$sram.lib
}
foreach name {BANK_LIB NETLIST SPEF SDC NETS} {
  if {![file exists $::env($name)]} {
    error "no file at $::env($name) ($name)"
  }
}
read_liberty $::env(BANK_LIB)
read_verilog $::env(NETLIST)
link_design rmc_top
read_spef $::env(SPEF)
sta::set_analysis_type_cmd on_chip_variation
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Rising-edge clock arrivals at a pin, as clock {early late} in ps from the
# clock's own edge; the clock's name is read from the path tag. This and the
# Liberty list above repeat scripts/flat_timing.tcl, which is part of the
# own checks' stage keys and so stays as released.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {![dict exists $found $clock]} {
        dict set found $clock [list $time $time]
      }
      lassign [dict get $found $clock] early late
      dict set found $clock [list [expr {$side eq "min" ? min($early, $time) : $early}] \
        [expr {$side eq "max" ? max($late, $time) : $late}]]
    }
    $paths finish
  }
  return $found
}

proc write_pin {out kind name pin} {
  dict for {clock times} [arrivals $pin] {
    puts $out [format "%s %s %s %s %.2f %.2f" $kind $name [get_full_name $pin] $clock {*}$times]
  }
}

# Arrivals are found by a full search, which a report starts
report_checks -path_delay min_max -group_path_count 1 -format end > /dev/null
set out [open $::env(OUT) w]
set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name in $::env(NETLIST)"
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    write_pin $out net $name $pin
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    write_pin $out driver $name $pin
  }
}
set registers 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set ref [get_property $cell ref_name]
  set kind [expr {$ref eq "rmc_bank" ? "partition" : "register"}]
  write_pin $out $kind $ref $pin
  incr registers
}
close $out
if {$registers == 0} {
  error "no clock pin found"
}
puts "FLW: [llength $names] nets and $registers clock pins written to $::env(OUT)"
