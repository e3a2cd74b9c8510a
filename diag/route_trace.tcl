# Traces of the revision's detailed routing, on copies in a folder of their
# own; nothing here changes a file of the revision. Run by make
# trace-revision-route (diag.mk) through ORFS's 'run' target:
#   TRACE_DIR        where the databases and reports go
#   TRACE_FROM       unset: run the revision's script (flow/rmc_top_eco/eco.tcl)
#                    on ODB_FILE and ECO_SPEF up to its detailed routing, write
#                    TRACE_DIR/pre_route.odb and go on from there; set: a
#                    database written so (pre_route.odb) to start from
#   TRACE_END_ITER   unset: route to the end; else the last iteration (0 is
#                    the first)
#   TRACE_SNAPSHOTS  1: the router writes TRACE_DIR/drt_iterN.odb after each
#                    iteration
#   TRACE_HOLD_CLOCKS  1: the clock nets that still have their wires route
#                    without their non-default rule, which they get back
#                    afterwards (the change proposed for the revision)
# It writes TRACE_DIR/routed.odb and the router's marker report
# TRACE_DIR/markers.rpt.

source $::env(SCRIPTS_DIR)/util.tcl

# Clock nets that keep their wires into detailed routing lose their
# non-default rule for it. The router reads a wire back from the database
# without the tapers that it drew at the pins, so it holds those pin wires
# to the rule's double spacing and rips up nets that met it when routed.
proc trace_hold_clocks {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend held $net $rule
    }
  }
  utl::info FLW 1032 "[expr {[llength $held] / 2}] routed clock nets route without their non-default rule."
  return $held
}

proc trace_detailed_route {} {
  set dir $::env(TRACE_DIR)
  set held {}
  if {[env_var_equals TRACE_HOLD_CLOCKS 1]} {
    set held [trace_hold_clocks]
  }
  if {[env_var_equals TRACE_SNAPSHOTS 1]} {
    set_debug_level DRT snapshot 1
    detailed_route_debug -snapshot_dir $dir
  }
  # The arguments of eco_detailed_route (flow/lib/eco_route.tcl), with a
  # marker report after every iteration
  set args [list -output_drc $dir/markers.rpt -verbose 1 -drc_report_iter_step 1]
  append_env_var args OR_SEED -or_seed 1
  append_env_var args TRACE_END_ITER -droute_end_iter 1
  detailed_route {*}$args
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
  }
  write_db $dir/routed.odb
  utl::info FLW 1031 "Routed database written to $dir/routed.odb."
}

if {[env_var_exists_and_non_empty TRACE_FROM]} {
  read_db $::env(TRACE_FROM)
  trace_detailed_route
  exit
}

# eco.tcl sources flow/lib/eco_route.tcl and then calls eco_detailed_route:
# once that file is read, the procedure is replaced by the trace's own.
rename source trace_source
proc source {args} {
  set status [catch {uplevel 1 [list trace_source {*}$args]} result options]
  if {$status == 0 && [string match */flow/lib/eco_route.tcl [lindex $args end]]} {
    proc ::eco_detailed_route {} {
      write_db $::env(TRACE_DIR)/pre_route.odb
      utl::info FLW 1030 "Revision before detailed routing written to $::env(TRACE_DIR)/pre_route.odb."
      trace_detailed_route
      exit
    }
  }
  return -options $options $result
}
trace_source $::env(PROJECT_ROOT)/flow/rmc_top_eco/eco.tcl
