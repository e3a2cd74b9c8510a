# Flat timing of rmc_top with its partitions from their netlist, one corner and mode a session, in sta:
# CHECK (flat-timing, clock-tree, eco-budget or flat-slew), CORNER, MODE, TOP_NETLIST, BANK_NETLIST, TOP_SPEF, BANK_SPEF, SDC and REPORTS

set check $::env(CHECK)
set corner $::env(CORNER)
set mode $::env(MODE)
set scan_en held
if {[info exists ::env(SCAN_EN)]} {
  set scan_en $::env(SCAN_EN)
}
set session $corner/$mode
if {$scan_en eq "free"} {
  append session -free
}
set reports $::env(REPORTS)
set report_stem $reports/${check}_${corner}_${mode}_$scan_en
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
}

proc ps {value} {
  return [format %.1f $value]
}

# Rising-edge clock arrivals at a pin, {clock {early late}} in ps from the clock's own edge
proc clock_arrivals {pin} {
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
      if {$side eq "min"} {
        set early [expr {min($early, $time)}]
      } else {
        set late [expr {max($late, $time)}]
      }
      dict set found $clock [list $early $late]
    }
    $paths finish
  }
  return $found
}

# A driver whose net reaches at least one load
proc has_load {pin} {
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loaded 1
      }
    }
    $edges finish
  }
  return $loaded
}

# Worst path end of a kind, or nothing when no path is constrained
proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
}

proc describe {path_end} {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return "[ps $slack] ps, $start to $end"
}

proc run {} {
  global check corner mode scan_en report_stem figures

  # Liberty
  # The flow times with the kit's NLDM lists for LVT, RVT and SLVT, and the
  # SRAMs have a typical view only, which is read at every corner.
  suppress_msg 1212 198
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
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

  # Netlists
  foreach name {BANK_NETLIST TOP_NETLIST SDC} {
    if {![file exists $::env($name)]} {
      error "no file at $::env($name) ($name)"
    }
  }
  read_verilog $::env(BANK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design rmc_top

  set partitions {}
  for {set index 0} {$index < 8} {incr index} {
    set partition [get_cells -quiet u_bank_$index]
    if {$partition eq "" || [get_property $partition ref_name] ne "rmc_bank"
        || ![get_property $partition is_hierarchical]} {
      error "u_bank_$index is not an instance of rmc_bank from [file tail $::env(BANK_NETLIST)]"
    }
    lappend partitions u_bank_$index
  }

  # Cells without Liberty
  # Only tap, filler and decap cells may have none.
  set blind {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
      continue
    }
    set name [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $blind} {
      lappend blind $name
    }
  }
  if {[llength $blind]} {
    fail "no Liberty for [join $blind {, }]"
  }

  # Parasitics
  # The top goes first, because OpenSTA joins a partition's port nets to the
  # top's nets only when the partition is read into an annotated top.
  set missing {}
  if {[file exists $::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
  } else {
    lappend missing "top ($::env(TOP_SPEF))"
  }
  if {[file exists $::env(BANK_SPEF)]} {
    foreach partition $partitions {
      read_spef -path $partition $::env(BANK_SPEF)
    }
  } else {
    lappend missing "partition ($::env(BANK_SPEF))"
  }
  if {[llength $missing]} {
    fail "no parasitics for [join $missing { and }], and a flat check without them cannot pass"
  }

  report_parasitic_annotation -report_unannotated > $report_stem.annotation
  set channel [open $report_stem.annotation]
  set annotation [split [read $channel] "\n"]
  close $channel
  set unannotated ""
  set partial ""
  set section ""
  set bare {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "whole"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [has_load $pin]} {
        lappend bare $name
      }
    }
  }
  if {$unannotated eq "" || $partial eq ""} {
    error "unreadable annotation report $report_stem.annotation"
  }
  puts "  parasitics: $unannotated drivers without, [llength $bare] of them with a load, $partial partly annotated"
  if {[llength $bare] || $partial > 0} {
    fail "parasitics incomplete, [llength $bare] loaded drivers without and $partial partly annotated"
  }

  # Constraints
  # Everything that the SDC leaves alone is set first, because its port
  # budgets time the whole design once and any later change times it again.
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_gated_clk_checks_enabled 1

  # The partition's own SDC derates its SRAMs, which have a typical view only.
  # The top's SDC does not know them, so the flat view repeats it.
  set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]
  if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
  }

  # scan_en stays constant while the clocks shift, and sign-off holds it, so
  # with it free its own paths are left out. They would otherwise meet the
  # crossing bound to ring_clk with the 4 ns shift budget.
  if {$scan_en eq "free"} {
    set_false_path -from [get_ports scan_en]
  }

  # The SDC holds scan_en by case analysis only when SIGNOFF_CORNER is set, so
  # the free variant reads it as the flow does. Port budgets count from the
  # propagated tree, as in sign-off.
  set ::env(SIGNOFF_MODE) $mode
  if {$scan_en eq "free"} {
    unset -nocomplain ::env(SIGNOFF_CORNER)
  } else {
    set ::env(SIGNOFF_CORNER) $corner
  }
  set ::clock_tree_built 1
  set ::rmc_flat_partitions $partitions
  source $::env(SDC)
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  puts "  design, parasitics and constraints read in [expr {[clock seconds] - $::started}] s"

  if {$check eq "eco-budget"} {
    set budget $::env(ECO_OUTPUT_DELAY)
    set outputs [get_ports -filter "direction == output" m_axis_*]
    if {![llength $outputs]} {
      error "no m_axis_* outputs"
    }
    # The top's SDC defines the port reference; a case's own SDC may not.
    if {[info commands rmc_port_reference] ne ""} {
      set reference [rmc_port_reference clk]
    } else {
      set reference [at_mean_arrival clk]
    }
    set_output_delay {*}$reference -max $budget $outputs
    puts "  output delay $budget ps on [llength $outputs] m_axis_* outputs"
  }

  # Register clock pins
  # Arrivals are searched on demand, so both sides are filled before the walk.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set flops {}
  set macros {}
  set unclocked {}
  set registers 0
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set cell_name [$cell name]
    if {[string match ICG* $cell_name]} {
      continue
    }
    incr registers
    set arrivals [clock_arrivals $pin]
    if {![dict size $arrivals]} {
      lappend unclocked [list [get_full_name $pin] $cell_name]
      continue
    }
    if {[dict exists $arrivals clk]} {
      lassign [dict get $arrivals clk] early late
      set entry [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
      if {[string match fakeram* $cell_name]} {
        lappend macros $entry
      } else {
        lappend flops $entry
      }
    }
  }
  set elsewhere [expr {$registers - [llength $flops] - [llength $macros] - [llength $unclocked]}]
  puts "  register clock pins: $registers, [llength $flops] flip-flops and [llength $macros] SRAMs on clk,\
    $elsewhere on other clocks only, [llength $unclocked] without a clock"
  set scan_unclocked [lsearch -all -inline -index 1 -regexp $unclocked {^(SDFH|fakeram)}]
  if {[llength $unclocked]} {
    puts "  first without a clock: [lindex $unclocked 0 0] ([lindex $unclocked 0 1])"
  }
  if {$registers == 0} {
    fail "no register clock pins found"
  }

  if {$check eq "clock-tree"} {
    check_clock_tree $flops $macros $unclocked
  } elseif {$check eq "flat-slew"} {
    check_slew
  } elseif {$check eq "eco-budget"} {
    set path_end [worst_path -path_delay max -to $outputs]
    if {$path_end eq ""} {
      fail "no timed path to m_axis_*"
    } else {
      set slack [get_property $path_end slack]
      puts "  worst to m_axis_*: [describe $path_end]"
      lappend figures "m_axis slack [ps $slack] ps"
      if {$slack < 0} {
        fail "m_axis_* slack [ps $slack] ps at $budget ps output delay"
      }
      report_checks -path_delay max -to $outputs -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_stem.m_axis
    }
  } else {
    check_timing $unclocked $scan_unclocked
  }
}

proc check_timing {unclocked scan_unclocked} {
  global corner mode scan_en report_stem figures

  # Register clocks
  # With scan_en held at 1 OpenSTA passes no rising edge through an ASAP7
  # ICG, so that session leaves the gated registers untimed and the session
  # with scan_en free must clock every one of them.
  if {$mode eq "shift" && $scan_en eq "held"} {
    if {[llength $unclocked]} {
      puts "  [llength $unclocked] register clock pins stopped at the clock gates, timed with scan_en free"
    }
  } elseif {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins without a clock ([llength $scan_unclocked] scan flip-flops or SRAMs), first [lindex $unclocked 0 0]"
  }

  # Slack
  # Setup is judged at slow only, hold at both corners.
  set kinds {min hold}
  if {$corner eq "slow"} {
    set kinds {max setup min hold}
  }
  foreach {side kind} $kinds {
    set path_end [worst_path -path_delay $side]
    if {$path_end eq ""} {
      fail "no constrained $kind path"
      continue
    }
    set slack [get_property $path_end slack]
    puts "  worst $kind: [describe $path_end]"

    # A report frees the path ends found before it.
    report_checks -path_delay $side -group_path_count 1 -format end -digits 1
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_stem.$kind
    report_checks -path_delay $side -group_path_count 20 -format end -digits 1 >> $report_stem.$kind
    puts "    worst path of each group in $report_stem.$kind"
    lappend figures "$kind [ps $slack] ps"
    if {$slack < 0} {
      fail "$kind slack [ps $slack] ps"
    }
  }

  # Unconstrained endpoints
  # OpenSTA also counts an input that the SDC bounds for setup only (the reset
  # synchronizers' first stage), so a register input is judged by its own
  # setup check. A tied input has none and needs none.
  check_setup -verbose -unconstrained_endpoints > $report_stem.unconstrained
  set channel [open $report_stem.unconstrained]
  set count 0
  regexp {There are (\d+) unconstrained endpoints} [read $channel] -> count
  close $channel
  # In func the SDC leaves the scan inputs' setup out: a chain's first SI pin
  # is reached from its scan_in port alone, and scan_en = 0 deselects it. Such
  # a pin is counted apart; any other SI or D pin without a check fails.
  set open_inputs {}
  set scan_fed {}
  foreach pin [sta::all_registers -data_pins] {
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin ni {D SI}} {
      continue
    }
    if {[get_property $pin slack_max] ne "INF" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set from_scan_in 0
    if {$mode eq "func" && $lib_pin eq "SI"} {
      set starts [get_fanin -to $pin -startpoints_only -flat]
      set from_scan_in [llength $starts]
      foreach start $starts {
        if {![get_property $start is_port] || ![string match {scan_in*} [get_full_name $start]]} {
          set from_scan_in 0
        }
      }
    }
    if {$from_scan_in} {
      lappend scan_fed [get_full_name $pin]
    } else {
      lappend open_inputs [get_full_name $pin]
    }
  }
  if {[llength $scan_fed]} {
    puts "  [llength $scan_fed] SI pins fed only by scan_in ports, whose setup the SDC leaves out in func, first [lindex $scan_fed 0]"
  }
  puts "  unconstrained endpoints: $count, register D and SI pins without a setup check [llength $open_inputs]"
  if {[llength $open_inputs]} {
    puts "    first [lindex $open_inputs 0]"
  }
  if {$mode eq "func" && [llength $open_inputs]} {
    fail "[llength $open_inputs] register D or SI pins unconstrained, first [lindex $open_inputs 0]"
  }
}

# Slew against the cells' own Liberty limits over the flat design. At the
# top a partition is a timing view whose input pins carry no limit, so the
# slew that a top net brings to the first gates inside a partition is judged
# only here.
proc check_slew {} {
  global report_stem figures
  # A pin row may end in (MET) or (VIOLATED)
  set row {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+(?:\s+\((MET|VIOLATED)\))?$}
  # The worst pin, which shows that slews were found at all
  sta::redirect_string_begin
  report_check_types -max_slew -digits 1
  set text [sta::redirect_string_end]
  set worst_pin ""
  foreach line [split $text "\n"] {
    if {[regexp $row [string trim $line] -> worst_pin worst]} {
      break
    }
  }
  if {$worst_pin eq ""} {
    fail "no slew limit report"
    return
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set channel [open $report_stem.slew w]
  puts -nonewline $channel $text
  close $channel
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp $row [string trim $line] -> pin slew state] && $state eq "VIOLATED"} {
      dict set over $pin $slew
    }
  }
  set inside [llength [lsearch -all -regexp [dict keys $over] {^u_bank_[0-7]/}]]
  puts "  worst slew $worst ps at $worst_pin; pins over their limit: [dict size $over],\
    $inside of them inside the partitions; list in $report_stem.slew"
  lappend figures "worst slew $worst ps"
  if {[dict size $over]} {
    fail "[dict size $over] pins over the slew limit ($inside inside the partitions) up to [lindex [lsort -real [dict values $over]] end] ps"
  }
}

proc check_clock_tree {flops macros unclocked} {
  global figures

  set insertion_limit 595
  set skew_limit 100
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins without a clock arrival, first [lindex $unclocked 0 0]"
  }
  set all [concat $flops $macros]
  if {![llength $all]} {
    fail "no register on clk"
    return
  }

  # Whole design
  # An arrival is midway between the early and the late tree, which takes the
  # 5% derates out and matches how the port budgets find the mean.
  set sorted [lsort -real -index 1 $all]
  lassign [lindex $sorted 0] first_pin least
  lassign [lindex $sorted end] last_pin most
  set total 0.0
  foreach entry $all {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set skew [expr {$most - $least}]
  puts [format "  clk arrival over %d registers: min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
    [llength $all] $least [expr {$total / [llength $all]}] $most $skew]
  puts "    earliest $first_pin"
  puts "    latest   $last_pin"

  # Each partition and the top, flip-flops and SRAMs apart
  puts [format "    %-9s %8s %8s %8s %6s %8s %8s" part flops min max srams min max]
  foreach part {top u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7} {
    set row [list $part]
    foreach group [list $flops $macros] {
      if {$part eq "top"} {
        set members [lsearch -all -inline -not -index 0 -glob $group {u_bank_[0-7]/*}]
      } else {
        set members [lsearch -all -inline -index 0 -glob $group "$part/*"]
      }
      set times [lmap entry $members {lindex $entry 1}]
      if {[llength $times]} {
        lappend row [llength $times] [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]
      } else {
        lappend row 0 - -
      }
    }
    puts [format "    %-9s %8s %8s %8s %6s %8s %8s" {*}$row]
  }

  lappend figures "insertion [ps $most] ps" "skew [ps $skew] ps"
  if {$most > $insertion_limit} {
    fail "insertion [ps $most] ps over $insertion_limit ps at $last_pin"
  }
  if {$skew > $skew_limit} {
    fail "skew [ps $skew] ps over $skew_limit ps"
  }
}

puts "$check $session"
set started [clock seconds]
if {[catch run message]} {
  fail "could not finish: [lindex [split $message \n] 0]"
  puts $::errorInfo
}
puts "  [expr {[clock seconds] - $started}] s"

if {[llength $failures]} {
  puts "FAIL $check $session: [join $failures {; }]"
  exit 1
}
puts "PASS $check $session: [join $figures {, }]"
exit 0
