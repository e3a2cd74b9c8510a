# Clock tree helpers, shared by both levels

# The tree builder would hang the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and joined afterwards to the leaf net of the nearest register.
proc clock_detach_macros {masters} {
  set ::clock_detached {}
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
    set buffer [clock_buffer_macro $pin $nearest]
    utl::info FLW 931 [format "%s clocked by %s from %s, whose driver is %.1f um away" $name $buffer \
      [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
  global_connect
}

# An SRAM's clock pin loads 25 fF, as much as fifty flip-flops. Hung on a leaf
# net it slowed that leaf's edges: in the partition's run C a flip-flop beside
# one had 61.7 ps of clock slew at TT against 60 ps. So each SRAM gets a
# buffer of its own, of the leaf driver's type, placed beside that driver and
# driven from the same net, so that it sees the same arrival and the leaf's
# registers keep their load. Detailed placement after the repair legalizes it.
proc clock_buffer_macro {pin leaf} {
  set block [ord::get_db_block]
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 933 "Leaf net [$leaf getName] has no driving cell."
  }
  set source NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [$iterm getNet]
    }
  }
  if {$source eq "NULL"} {
    utl::error FLW 934 "The driver of leaf net [$leaf getName] has no input net."
  }
  set index 0
  while {[$block findInst clkbuf_sram_$index] ne "NULL"} {
    incr index
  }
  set name clkbuf_sram_$index
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setOrient [$driver getOrient]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $name
}

proc clock_pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
