# Clock tree helpers, shared by both levels

# The tree builder would hang the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and joined afterwards to the leaf net of the nearest register.
proc clock_detach_macros {masters} {
  set ::clock_detached {}
  set ::clock_macro_leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend ::clock_detached [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
  utl::info FLW 930 "Took [llength $::clock_detached] macro clock pins off the tree."
}

# Each SRAM joins the leaf net whose driving buffer stands nearest its clock
# pin. Choosing by the nearest register instead left one macro on a leaf
# driven from 58 um away, clocked about 100 ps after the flip-flops.
proc clock_reattach_macros {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver NULL
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
          set clocks_register 1
        }
      }
    }
    if {$clocks_register && $driver ne "NULL"} {
      lappend leaves [list $net {*}[clock_pin_centre $driver]]
    }
  }
  foreach entry $::clock_detached {
    lassign $entry name root
    set pin [[$block findInst $name] findITerm clk]
    lassign [clock_pin_centre $pin] x y
    set nearest NULL
    set best 0
    foreach leaf $leaves {
      lassign $leaf net dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    if {$nearest eq "NULL"} {
      utl::error FLW 932 "No register leaf net found for $name."
    }
    $pin connect $nearest
    dict set ::clock_macro_leaves [$nearest getName] 1
    utl::info FLW 931 [format "%s clocked from %s, its driver %.1f um away" $name [$nearest getName] \
      [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
  clock_strengthen_macro_leaves
}

# A leaf that takes an SRAM gains its clock pin and up to 60 um of wire. In
# the partition's run C one such leaf gave its registers 61.7 ps of clock
# slew at TT against 60 ps, so each leaf driver that took an SRAM becomes the
# strongest buffer of its family and threshold voltage.
proc clock_strengthen_macro_leaves {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![info exists ::clock_macro_leaves]} {
    return
  }
  foreach name [dict keys $::clock_macro_leaves] {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 933 "Leaf net $name has no driving cell."
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      utl::warn FLW 934 "Leaf net $name is driven by $master, not a buffer; left as it is."
      continue
    }
    set stronger BUFx16f_ASAP7_75t_$vt
    if {$drive >= 16} {
      continue
    }
    set new [$db findMaster $stronger]
    if {$new eq "NULL"} {
      utl::error FLW 935 "No master $stronger."
    }
    $driver swapMaster $new
    utl::info FLW 936 "[$driver getName] on leaf $name: $master to $stronger"
  }
}

proc clock_pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
