# REPAIR ECO ON A ROUTED LEVEL
# Runs after eco_apply.tcl on its database with the routed parasitics, in
# four steps, each optional: clock pins over RBT_ECO_CLOCK_SLEW ps of slew
# at SS get a buffer of their own (RBT_ECO_CLOCK_BUFFER) beside them;
# RBT_ECO_SLEW_MARGIN runs the resizer's slew repair with that margin (%);
# setup paths that these leave below RBT_ECO_SETUP_MARGIN ps are repaired;
# hold misses below RBT_ECO_HOLD_TARGET at FF get delay buffers from the
# resizer, and the endpoints that it leaves get delay cells of their own at
# the pin. Only the new and resized cells move. The nets whose pins changed,
# and the nets of their neighbours, lose their wires; flow/eco_route.tcl then
# routes them again, or the whole die (RBT_ECO_ROUTE=all). With nothing to
# do the database stays as it is.
source $::env(RBT_ROOT)/flow/eco_load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc rbt_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set target [rbt_env RBT_ECO_HOLD_TARGET ""]
set clock_slew [rbt_env RBT_ECO_CLOCK_SLEW ""]
set slew_margin [rbt_env RBT_ECO_SLEW_MARGIN ""]
set max_wire [rbt_env RBT_ECO_MAX_WIRE ""]
set block_hold [rbt_env RBT_ECO_BLOCK_HOLD_UNCERTAINTY ""]
set block_setup [rbt_env RBT_ECO_BLOCK_SETUP_UNCERTAINTY ""]

# HARDENED BLOCKS' MARGINS
# RBT_ECO_BLOCK_HOLD_UNCERTAINTY and RBT_ECO_BLOCK_SETUP_UNCERTAINTY (ps)
# replace the clock's uncertainty at the clock pins of the hardened blocks
# named by RBT_ECO_BLOCK_MASTER, in this session only, so that the repairs
# below leave that much more margin at the blocks' inputs than their timing
# views ask for. The written SDC is not changed.
if { $block_hold ne "" || $block_setup ne "" } {
  set block_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $::env(RBT_ECO_BLOCK_MASTER) } {
      lappend block_clock_pins $pin
    }
  }
  if { [llength $block_clock_pins] == 0 } {
    utl::error FLW 956 "eco: no clock pin of a $::env(RBT_ECO_BLOCK_MASTER) instance for its margins"
  }
  foreach { side value } [list hold $block_hold setup $block_setup] {
    if { $value eq "" } {
      continue
    }
    set path_delay [expr { $side eq "hold" ? "min" : "max" }]
    set before_count [llength [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1]]
    set_clock_uncertainty -$side $value $block_clock_pins
    set after_count [llength [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1]]
    utl::info FLW 957 "eco $side: $value ps of uncertainty at [llength $block_clock_pins] block clock pins;\
      $side misses $before_count before, $after_count after"
  }
}

# Register and SRAM clock pins over the slew limit, grouped by their net.
# Hardened blocks' clock pins hang on the trunk and are left to it.
source $::env(RBT_ROOT)/flow/clock_pins.tcl
set skip_master [rbt_env RBT_ECO_CLOCK_SKIP_MASTER ""]

set misses 0
set clock_over [dict create]
if { $clock_slew ne "" } {
  set clock_over [rbt_clock_pins_over $clock_slew $skip_master]
  set count 0
  dict for { name pins } $clock_over {
    incr count [llength $pins]
  }
  utl::info FLW 943 "eco clock: $count clock pins on [dict size $clock_over] nets over $clock_slew ps of slew"
  incr misses $count
}
if { $slew_margin ne "" } {
  incr misses [sta::max_slew_violation_count]
  utl::info FLW 944 "eco slew: [sta::max_slew_violation_count] pins over their slew limit"
}
if { $target ne "" } {
  set hold_misses [llength [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
    -endpoint_path_count 1]]
  utl::info FLW 940 "eco hold: $hold_misses endpoints below $target ps of hold slack"
  incr misses $hold_misses
}
report_worst_slack -max
report_worst_slack -min
if { $misses == 0 } {
  exit
}

# Each net's pins and each cell's master before the repair.
proc rbt_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [rbt_net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# CLOCK PINS
# flow/clock_pins.tcl gives the reason and the placement.
set index [rbt_buffer_clock_pins $clock_over $::env(RBT_ECO_CLOCK_BUFFER) eco_clock]
if { $index > 0 } {
  set_propagated_clock [all_clocks]
  set over [rbt_clock_pins_over $clock_slew $skip_master]
  utl::info FLW 946 "eco clock: $index buffers; [dict size $over] nets still over $clock_slew ps in this\
    session's estimate"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary
}

# SLEW
if { $slew_margin ne "" } {
  # The resizer sizes wires from the estimated resistance per micron, which
  # reads lower than the extracted wires of the routed crossbar; an explicit
  # longest wire (RBT_ECO_MAX_WIRE, um) splits the longest nets as well.
  set design_args [list -slew_margin $slew_margin -verbose]
  if { $max_wire ne "" } {
    lappend design_args -max_wire_length $max_wire
  }

  # The resizer took HB1xp67 delay cells and BUFx2 as repeaters on the
  # longest wires, which the extracted wires then left at up to 674 ps of
  # slew. RBT_ECO_DESIGN_DONT_USE keeps such cells out of this repair only;
  # the hold repair below still uses the delay cells.
  set held {}
  foreach pattern [rbt_env RBT_ECO_DESIGN_DONT_USE ""] {
    set cells [get_lib_cells -quiet $pattern]
    if { [llength $cells] == 0 } {
      utl::error FLW 958 "eco slew: no library cell matches $pattern"
    }
    lappend held {*}$cells
  }
  if { [llength $held] > 0 } {
    set_dont_use $held
  }
  repair_design {*}$design_args
  if { [llength $held] > 0 } {
    unset_dont_use $held
  }
  utl::info FLW 947 "eco slew: [sta::max_slew_violation_count] pins over their slew limit after repair"
}

# SETUP
# The clock buffers move SRAM and register clocks by a few picoseconds, and
# the slew repair adds stages, so setup is repaired before hold, keeping the
# hold buffers that are already there.
if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(RBT_ECO_SETUP_MARGIN) } {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary
  repair_timing -setup -setup_margin $::env(RBT_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
}

# HOLD
# The resizer leaves some endpoints (RSZ-0064), such as an SRAM's write
# data at the end of a late clock wire: each gets delay cells
# (RBT_ECO_DELAY_CELL) at its pin while setup there keeps its margin.
if { $target ne "" } {
  repair_timing -hold -hold_margin $target -setup_margin 0 -skip_gate_cloning -verbose
  set delay_cell $::env(RBT_ECO_DELAY_CELL)
  set added 0
  for { set round 0 } { $round < 8 } { incr round } {
    set left 0
    # The paths are read before the first insertion, which leaves the
    # timing graph's path ends behind (reading one then stopped OpenROAD).
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint] [get_property $path slack]
    }
    foreach { pin hold } $ends {
      set setup [get_property $pin slack_max]
      if { $setup < 2 * $target } {
        utl::warn FLW 948 [format "eco hold: %s at %.2f ps of hold, %.2f ps of setup left, no delay added" \
          [get_full_name $pin] $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco_hold_delay_$added -net_name eco_hold_net_$added
      incr added
      incr left
    }
    if { $left == 0 } {
      break
    }
  }
  utl::info FLW 949 "eco hold: $added delay cells at endpoints the resizer left"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move: the others are locked while the placer
# legalises.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Twice the router stopped with DRT-1231 on the scan enable pin of a
# register that the stage did not touch. New cells keep one site free on
# each side, so that they take no neighbour's access points.
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, and every net of a resized cell, lose their wires.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [rbt_net_pins $net] } {
    lappend changed $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [lsearch -exact $changed $net] < 0 } {
        lappend changed $net
      }
    }
  }
}

# Every net of a cell within 0.1 um of a new or resized one loses its wires
# too, so that the router reaches its pins afresh.
set margin [expr { round(0.1 * $dbu) }]
set bin [expr { 2 * $dbu }]
set widest 0
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set widest [expr { max($widest, [$box xMax] - [$box xMin]) }]
  dict lappend cells [expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }] $inst
}
set seen [dict create]
foreach net $changed {
  dict set seen [$net getName] 1
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  set keys {}
  for { set column [expr { ($x0 - $widest) / $bin }] } { $column <= $x1 / $bin } { incr column } {
    for { set row [expr { ($y0 - $bin) / $bin }] } { $row <= $y1 / $bin } { incr row } {
      if { [dict exists $cells $column,$row] } {
        lappend keys $column,$row
      }
    }
  }
  foreach key $keys {
    foreach other [dict get $cells $key] {
      set near [$other getBBox]
      if { [$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1 } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        lappend changed $net
        incr neighbours
      }
    }
  }
}
utl::info FLW 951 "eco repair: $neighbours nets of neighbouring cells added"

set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 941 "eco repair: [llength $changed] nets changed, $destroyed wires removed"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_repaired.odb
source $::env(RBT_ROOT)/flow/eco_route.tcl
