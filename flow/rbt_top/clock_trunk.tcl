# TILE CLOCK TRUNK
# The tiles' clock pins leave the tree builder's net in cts.tcl and get a
# trunk of their own here, an H on M6 and M7 with equal wire and equal
# drivers to every pin. clk runs east through the channel between rows 1 and
# 2 to the tree builder's root in the centre of the spine, and the trunk's
# root hangs on that same wire beside it, so that the registers and the tiles
# share the clock's path up to the spine. From the root one branch runs north
# and one south to a buffer halfway between two row bands, and each of those
# drives two band buffers. A band buffer sits in the lane channel at its
# band's pin height and drives the two tile pins, 55 um either side on M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [$block findInst tile_clock_root] ne "NULL" } {
  utl::error FLW 980 "clock trunk: tile_clock_root exists already"
}

proc trunk_point { x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { int(round($x * $dbu)) }] [expr { int(round($y * $dbu)) }]]
}

proc trunk_buffer { name input point } {
  set master [[ord::get_db] findMaster $::env(RBT_TRUNK_BUFFER)]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $point x y
  set x [expr { $x - [$master getWidth] / 2 }]
  set y [expr { $y - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::rbt_trunk_insts $inst
  lappend ::rbt_trunk_nets $net
  return $net
}

# Far registers first, so that the registers' window is read after them
source [file join [file dirname [info script]] clock_trunk_leaves.tcl]

# Tile pins by row band
set band_pins [dict create]
set tile_pins {}
foreach name $::rbt_tile_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lappend tile_pins $pin
  regexp {u_tile(\d+)} $name -> number
  dict lappend band_pins [expr { $number / 2 }] $pin
}
set bands [lsort -integer [dict keys $band_pins]]
if { $bands ne {0 1 2 3} } {
  utl::error FLW 981 "clock trunk: tiles in bands {$bands}, bands 0 to 3 planned"
}

# Pin heights and the spine's centre line
set band_y [dict create]
set west_x {}
set east_x {}
foreach band $bands {
  set pins [dict get $band_pins $band]
  if { [llength $pins] != 2 } {
    utl::error FLW 981 "clock trunk: band $band has [llength $pins] tile pins, 2 planned"
  }
  lassign [[lindex $pins 0] getAvgXY] found x0 y0
  lassign [[lindex $pins 1] getAvgXY] found x1 y1
  if { abs($y0 - $y1) > $dbu } {
    utl::error FLW 985 "clock trunk: band $band pins differ by [expr { abs($y0 - $y1) / double($dbu) }] um in height"
  }
  dict set band_y $band [expr { ($y0 + $y1) / 2.0 / $dbu }]
  lappend west_x [expr { min($x0, $x1) / double($dbu) }]
  lappend east_x [expr { max($x0, $x1) / double($dbu) }]
}
set spine_x [expr { ([tcl::mathfunc::max {*}$west_x] + [tcl::mathfunc::min {*}$east_x]) / 2.0 }]
set north_y [expr { ([dict get $band_y 0] + [dict get $band_y 1]) / 2.0 }]
set south_y [expr { ([dict get $band_y 2] + [dict get $band_y 3]) / 2.0 }]
set centre_y [expr { ([dict get $band_y 1] + [dict get $band_y 2]) / 2.0 }]

# Branch lengths from the root
# Every pin must see the same wire, so unequal row pitches or an off-centre
# spine stop the flow here rather than skewing the tiles.
set lengths [dict create]
foreach band $bands {
  set half_y [expr { $band < 2 ? $north_y : $south_y }]
  foreach pin [dict get $band_pins $band] {
    lassign [$pin getAvgXY] found x y
    dict set lengths [[$pin getInst] getName] [expr { abs($centre_y - $half_y) + abs($half_y - [dict get $band_y $band]) \
      + abs($x / double($dbu) - $spine_x) }]
  }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set tolerance_um 1.0
if { $longest - $shortest > $tolerance_um } {
  utl::error FLW 986 [format "clock trunk: branches from %.1f to %.1f um, more than %.1f um apart" \
    $shortest $longest $tolerance_um]
}

# Root, halves and bands
# The root hangs on the tree builder's wire to the spine. A root of its own
# beside clk, driving a second buffer in the spine, left every tile pin
# about 40 ps later in the estimate.
set ::rbt_trunk_insts {}
set ::rbt_trunk_nets {}
set source [[$block findBTerm clk] getNet]
# With the register spine (clock_spine.tcl), the root hangs on the output of
# its buffer at the clock pin instead.
set spine_input [$block findInst clock_spine_input]
if { $spine_input ne "NULL" } {
  set source [[$spine_input findITerm Y] getNet]
}
set root_net [trunk_buffer tile_clock_root $source [trunk_point $spine_x $centre_y]]
foreach { half half_y half_bands } [list north $north_y {0 1} south $south_y {2 3}] {
  set half_net [trunk_buffer tile_clock_$half $root_net [trunk_point $spine_x $half_y]]
  foreach band $half_bands {
    set band_net [trunk_buffer tile_clock_band$band $half_net [trunk_point $spine_x [dict get $band_y $band]]]
    foreach pin [dict get $band_pins $band] {
      $pin connect $band_net
    }
  }
}

# Legal sites, then held in place
detailed_placement
foreach inst $::rbt_trunk_insts {
  $inst setPlacementStatus FIRM
}
utl::info FLW 982 [format "clock trunk: %d buffers to %d tile pins, %.1f um of branch from the root to each pin" \
  [llength $::rbt_trunk_insts] [llength $tile_pins] $longest]

# WIDE SPACING ON M6 AND M7
# Twice the minimum spacing keeps neighbours' coupling off the trunk. The
# kit's width table allows no width between 32 and 160 nm on these layers,
# so the width stays at the minimum. The rule goes on the root's and the
# halves' nets, which run the spine's length. On the band nets, which end at
# the tile pins among the tiles' signal pins, global route could not hold
# it: in the seventh run it spent four rounds of extra iterations, 52
# minutes, each ending by dropping the rule on one band net (GRT-0273,
# runs/rbt_top_seventh_run.rst).
set rule [$block findNonDefaultRule tile_clock_trunk]
if { $rule eq "NULL" } {
  create_ndr -name tile_clock_trunk -spacing {M6 0.064 M7 0.064}
}
foreach net $::rbt_trunk_nets {
  if { ![string match tile_clock_band* [$net getName]] } {
    assign_ndr -ndr tile_clock_trunk -net [$net getName]
  }
}

# TRUNK BALANCE
# Each tile's flops sit behind its own tree, whose insertion at SS for the
# rising edge is read from the tile's slow view.
set view [open $::env(RBT_TILE_VIEWS)/rbt_tile_slow.lib]
set text [read $view]
close $view
set internal [dict create]
# The pattern spells its braces as \x7b and \x7d, so that the braces of the
# loop body still balance.
foreach kind { min max } {
  set pattern [string map [list KIND $kind] \
    {timing_type : KIND_clock_tree_path;[^\x7d]*?cell_rise\(scalar\) \x7b\s+values\("([0-9.]+)"}]
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 983 "clock trunk: no ${kind}_clock_tree_path in the tile's slow view"
  }
  dict set internal $kind $value
}

proc register_window {} {
  set arrivals {}
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [expr { [dict get $corners slow] * 1e12 }]
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr { $sum / [llength $arrivals] }] [tcl::mathfunc::max {*}$arrivals]]
}

proc tile_pin_arrivals { tile_pins } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin $tile_pins {
    set name [[$pin getInst] getName]
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    dict set arrivals $name [expr { [dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12 }]
  }
  return $arrivals
}

# The trunk's delay is estimated on its own layers, and every other clock
# net on the tree builder's M5 setting of cts.tcl, which is restored after.
proc trunk_arrivals { tile_pins } {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  set arrivals [tile_pin_arrivals $tile_pins]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return $arrivals
}

# The tiles' flops are centred on the registers' window, which leaves the
# block's spread at the wider of the two.
estimate_parasitics -placement
lassign [register_window] register_min register_mean register_max
set pins [trunk_arrivals $tile_pins]
set pin_ps [expr { [tcl::mathfunc::max {*}[dict values $pins]] }]
set target_ps [expr { ($register_min + $register_max - [dict get $internal min] - [dict get $internal max]) / 2 }]
set count [expr { max(0, int(round(($target_ps - $pin_ps) / $::env(RBT_GATE_BUFFER_PS)))) }]
set root_input [get_pins tile_clock_root/A]
lassign [[$block findInst tile_clock_root] getLocation] x y
for { set index 0 } { $index < $count } { incr index } {
  insert_buffer -buffer_cell $::env(RBT_GATE_BUFFER) -load_pins $root_input \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name tile_clock_delay_$index -net_name tile_clock_delay_net_$index
}
if { $count > 0 } {
  detailed_placement
}
foreach inst [$block getInsts] {
  if { [string match tile_clock_delay_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lappend ::rbt_trunk_insts $inst
  }
}

# TRUNK REPORT
set pins [trunk_arrivals $tile_pins]
dict for { name arrival } $pins {
  utl::info FLW 987 [format "clock trunk: %-8s %6.1f um, pin at %6.1f ps, flops %6.1f to %6.1f ps at SS" \
    $name [dict get $lengths $name] $arrival [expr { $arrival + [dict get $internal min] }] [expr { $arrival + [dict get $internal max] }]]
}
set pin_min [tcl::mathfunc::min {*}[dict values $pins]]
set pin_max [tcl::mathfunc::max {*}[dict values $pins]]
set low [expr { min($register_min, $pin_min + [dict get $internal min]) }]
set high [expr { max($register_max, $pin_max + [dict get $internal max]) }]
utl::info FLW 984 [format "clock trunk: %d delay buffers; tile pins %.1f to %.1f ps, registers %.1f to %.1f ps\
  (mean %.1f), every flop %.1f to %.1f ps at SS" $count $pin_min $pin_max $register_min $register_max $register_mean $low $high]

# Repair must not buffer or resize the trunk.
# The trunk's buffers join the supplies before they are marked, since
# global_connect skips cells marked dont_touch: the routed ninth run's grid
# check found their 18 supply pins on no net.
global_connect
foreach inst $::rbt_trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::rbt_trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
