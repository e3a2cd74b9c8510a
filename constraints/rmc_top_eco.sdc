# rmc_top_eco constraints (ps, fF): rmc_top's, with m_axis_* on the north edge

source /opt/signoff/sdc.tcl

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1000 shift 10000} $mode]

# Main clock, and through the nine clock gates the partitions' and the top's
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Sign-off holds scan_en at its mode's value. The flow leaves it free, because
# OpenSTA passes no clock through an ICG whose test enable is 1 and the shift
# paths would then get no hold repair.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Outside loads and drivers
set_load 5 [all_outputs]
if {![info exists ::env(TIMING_MODEL_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Fanout. Without a limit the input lanes' counter enables reached 480 ps of
# slew at SS against 320 ps (runs/009), so repair splits every net of more
# than 32 loads, as in the partition.
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Crossings between clk and ring_clk. The four-phase request and acknowledge
# pass two-flop synchronizers, and the held address, data and result are
# qualified by them, so each crossing is bounded to one clk period of wire
# and logic and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The flow times func only. scan_en and the scan inputs change only while the
# clocks shift at 100 MHz, so outside sign-off their paths get the shift
# period, as they have in shift; sign-off holds scan_en constant in func,
# which leaves the scan inputs unread, and times both in shift. The port
# delays count from the registers' mean clock arrival, which the crossing
# bound to ring_clk does not take out, so scan_en gets its own bound there.
if {![info exists ::env(SIGNOFF_CORNER)]} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_in*}]
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# The reset pins are asynchronous and enter each domain through a two-flop
# synchronizer, bounded like the crossings.
set_max_delay 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Port budgets. Scan chains 0 to 8 shift on clk and chain 9 on ring_clk.
set ring_scan_inputs [get_ports {scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[9]}]
set clk_inputs [concat \
  [get_ports {s_axis_tvalid* s_axis_tdata* s_axis_tuser* s_axis_tlast* m_axis_tready* scan_en}] \
  [delete_from_list [get_ports scan_in*] $ring_scan_inputs]]
set clk_outputs [concat [get_ports s_axis_tready*] \
  [delete_from_list [get_ports scan_out*] $ring_scan_outputs]]
set stream_outputs [get_ports {m_axis_tvalid* m_axis_tdata* m_axis_tuser* m_axis_tlast*}]
set ring_inputs [concat [delete_from_list [get_ports ring_in_*] [get_ports ring_in_ready]] \
  [get_ports ring_out_ready] $ring_scan_inputs]
set ring_outputs [concat [delete_from_list [get_ports ring_out_*] [get_ports ring_out_ready]] \
  [get_ports ring_in_ready] $ring_scan_outputs]

# The port delays count from the mean clock arrival at the top's own
# registers, which hold every port of the unit. The flow and sign-off see the
# partitions as blocks, whose registers stay out of the mean. A flat session
# that reads the partitions' netlists names them in ::rmc_flat_partitions, so
# that its reference is the same registers' and not the mean over all 38,000.
proc rmc_port_reference {clock} {
  if {![info exists ::rmc_flat_partitions]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set inside 0
    foreach partition $::rmc_flat_partitions {
      if {[string match $partition/* $label]} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set own $pin $corners
    }
  }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set own_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "rmc_port_reference: no register of the top's own on $name"
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $name -reference_pin $pin]
}
set at_clk [rmc_port_reference clk]
set at_ring_clk [rmc_port_reference ring_clk]

if {$mode eq "func"} {
  # Sample streams. The output stream leaves on the north edge, where the
  # next block takes 550 ps of the cycle; its inputs keep the 450 ps.
  set_input_delay {*}$at_clk -max 450 $clk_inputs
  set_input_delay {*}$at_clk -min 0 $clk_inputs
  set_output_delay {*}$at_clk -max 400 $clk_outputs
  set_output_delay {*}$at_clk -min 0 $clk_outputs
  set_output_delay {*}$at_clk -max 550 $stream_outputs
  set_output_delay {*}$at_clk -min 0 $stream_outputs

  # Register ring
  set_input_delay {*}$at_ring_clk -max 4000 $ring_inputs
  set_input_delay {*}$at_ring_clk -min 0 $ring_inputs
  set_output_delay {*}$at_ring_clk -max 4000 $ring_outputs
  set_output_delay {*}$at_ring_clk -min 0 $ring_outputs

  # The scan outputs carry data only while shifting, so in func only their
  # hold is checked.
  set_false_path -setup -to [get_ports scan_out*]

  # Each scan input reaches only the SI pin of its chain's first flip-flop,
  # which scan_en = 0 deselects (make check-scan-top traces this). Neither
  # the partitions' timing views nor a flat session sees that case analysis
  # through the SI pins, so the scan inputs' setup is not timed in func; it
  # is timed in shift. Their hold stays, because the flow times func only
  # and repairs hold there: with the scan inputs wholly false in func, the
  # first flip-flop of chain 9 missed hold in shift by 15.6 ps at TT.
  set_false_path -setup -from [get_ports scan_in*]
} else {
  # Every port while shifting
  set_input_delay {*}$at_clk -max 4000 $clk_inputs
  set_input_delay {*}$at_clk -min 0 $clk_inputs
  set_output_delay {*}$at_clk -max 4000 [concat $clk_outputs $stream_outputs]
  set_output_delay {*}$at_clk -min 0 [concat $clk_outputs $stream_outputs]
  set_input_delay {*}$at_ring_clk -max 4000 $ring_inputs
  set_input_delay {*}$at_ring_clk -min 0 $ring_inputs
  set_output_delay {*}$at_ring_clk -max 4000 $ring_outputs
  set_output_delay {*}$at_ring_clk -min 0 $ring_outputs
}
