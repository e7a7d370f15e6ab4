# ROUTE OF A REPAIRED DATABASE
# Sourced at the end of flow/eco_repair.tcl, after it writes the repaired
# database (6_0_repaired.odb) with the global route's guides of every net.
# Run on its own (RUN_SCRIPT) it loads that database first, so that a
# route can be repeated without the repair.
#
# RBT_ECO_ROUTE chooses what is routed again:
#   changed (the default): only the nets whose wires the repair removed,
#     beside the others' wires, which the router may rip up and route again.
#     On the top and on the tile such routes stopped in the router's third
#     iteration with DRT-1231 (no access point) on a scan pin of a register
#     that the repair did not touch;
#   all (both levels' ECO stages): every signal net loses its wires first
#     and the whole die is routed from the guides. On the top this took
#     from 2 h 21 min to 7 h 05 min (runs/rbt_top_eco_run.rst,
#     runs/rbt_top_eleventh_run.rst);
#   held (not used by the flow): the nets that keep their wires are made
#     special nets for the route, each with a copy of its wire's shapes as
#     special wiring and its cells' pins disconnected, so that the router
#     routes the changed nets alone, around wires that it can neither move
#     nor rip up. Afterwards they are signal nets again, with their pins,
#     with their wires copied back from the database as it was before the
#     route, and without their global route guides; the stage stops if any
#     of those wires then differs from the one it had. The tile's held
#     route took 25 min on 8 threads and ended with no violations in the
#     router's count, but sign-off's routing check then found 193 spacing
#     violations (corner spacing on M2 to M5, end-of-line on M3 and M4), 89
#     of them between a changed net and a held one, which the router, seeing
#     the held wires as special wiring, had not counted
#     (runs/rbt_tile_second_layout.rst).
if { [ord::get_db_block] eq "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(RBT_ECO_ODB) $::env(RBT_ECO_SDC)
}
set block [ord::get_db_block]
# A wire's signature: its shapes' count and the sum of their corners.
proc rbt_wire_sig { wire } {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set count 0
  set sum 0
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $item] } {
      set shape [$item cget -shape]
      incr count
      incr sum [expr { [$shape xMin] + 3 * [$shape yMin] + 5 * [$shape xMax] + 7 * [$shape yMax] }]
    }
  }
  return "$count $sum"
}

set route_mode changed
if { [info exists ::env(RBT_ECO_ROUTE)] && $::env(RBT_ECO_ROUTE) ne "" } {
  set route_mode $::env(RBT_ECO_ROUTE)
}
if { $route_mode eq "all" } {
  set removed 0
  set unguided 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unguided
    }
  }
  if { $unguided > 0 } {
    utl::error FLW 952 "eco route: $unguided nets of two or more pins have no global route guides"
  }
  utl::info FLW 953 "eco route: every signal net routed again, $removed wires removed"
} elseif { $route_mode eq "held" } {
  # The router computes no access points for the pins of special nets, and
  # stops where it writes the pins' access points back (DRT-0300), before it
  # writes its wires. Access points computed ahead of the route, with the
  # held wires not yet special, were later found blocked by them (DRT-1231).
  # So the held nets' instance pins are disconnected for the route, and the
  # router sees those pins as shapes of no net. The router also removes the
  # signal wires of special nets, so the database is written first
  # (6_0_held.odb), and each held net's wire is copied back from it after
  # the route. Pins of cells and nets
  # marked dont_touch cannot be disconnected, so the marks are lifted for
  # the route.
  set untouched {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend untouched $net
    }
  }
  set held_file $::env(RESULTS_DIR)/6_0_held.odb
  write_db $held_file
  set held {}
  set copied 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $item] } {
        set shape [$item cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] \
            [expr { [$shape yMin] - [$box yMin] }] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr copied
      }
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend held $net [rbt_wire_sig $wire] $iterms
    $net setSpecial
    # The router reads the guides of special nets too, and stops on guides
    # that reach pins it does not route (DRT-0218).
    $net clearGuides
  }
  utl::info FLW 967 "eco route: [expr { [llength $held] / 3 }] nets held with $copied shapes as special wiring"
} elseif { $route_mode ne "changed" } {
  utl::error FLW 954 "eco route: RBT_ECO_ROUTE is '$route_mode', expected 'changed', 'held' or 'all'"
}

# The same router settings as the flow's detailed route.
set args [list -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne "" } {
  lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne "" } {
  lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$args
if { $route_mode eq "held" } {
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $held_file
  set source_block [[$source_db getChip] getBlock]
  set differ 0
  foreach { net sig iterms } $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append [[$source_block findNet [$net getName]] getWire] 0
    if { [rbt_wire_sig $wire] ne $sig } {
      incr differ
      utl::warn FLW 968 "eco route: held net [$net getName] has another wire after the route"
    }
  }
  if { $differ > 0 } {
    utl::error FLW 969 "eco route: $differ held nets have other wires after the route"
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  odb::dbDatabase_destroy $source_db
  file delete $held_file
}
if { ![design_is_routed] } {
  utl::error FLW 955 "eco route: the design has unrouted nets"
}
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
# global_connect skips cells marked dont_touch, such as the tiles' clock
# drivers that the flow adds by script, so the mark is lifted for it.
set touched {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
}
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
