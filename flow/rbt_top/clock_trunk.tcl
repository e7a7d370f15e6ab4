# TILE CLOCK TRUNK
# The tiles' clock pins leave the tree builder's net in cts.tcl, because the
# builder put them on one tree with the 207 clock gates and reached them
# after about 500 ps at SS. They get a trunk of their own here: a root beside
# clk, east through the channel between rows 1 and 2 to the lane channel in
# the spine, then a buffer for each half and one for each row band, which
# drives the band's two tile pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_buffer { name input x y } {
  set master [[ord::get_db] findMaster $::env(RBT_TRUNK_BUFFER)]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

# Tile pins by row band
set tile_pins {}
foreach name $::rbt_tile_clocks {
  lappend tile_pins [[$block findInst $name] findITerm clk]
}
set band_pins [dict create]
foreach pin $tile_pins {
  regexp {u_tile(\d+)} [[$pin getInst] getName] -> number
  dict lappend band_pins [expr { $number / 2 }] $pin
}
if { [dict size $band_pins] != 4 } {
  utl::error FLW 981 "clock trunk: tiles in [dict size $band_pins] bands, 4 planned"
}

# Lane channel in the middle of the spine
set left 1e12
set right -1e12
foreach pin $tile_pins {
  lassign [$pin getAvgXY] found x y
  set left [expr { min($left, $x) }]
  set right [expr { max($right, $x) }]
}
set spine_x [expr { ($left + $right) / 2 }]

# Root beside clk, then the middle of the spine
set port [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port getBBox]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set source [[$block findBTerm clk] getNet]
set root_net [trunk_buffer tile_clock_root $source [expr { [$port_box xMax] + 2 * $dbu }] $port_y]
set middle_net [trunk_buffer tile_clock_middle $root_net $spine_x $port_y]

# One buffer for each half and for each band
foreach { half bands } { north {0 1} south {2 3} } {
  set sum 0
  foreach band $bands {
    foreach pin [dict get $band_pins $band] {
      lassign [$pin getAvgXY] found x y
      set sum [expr { $sum + $y }]
    }
  }
  set half_net [trunk_buffer tile_clock_$half $middle_net $spine_x [expr { $sum / 4.0 }]]
  foreach band $bands {
    set sum 0
    foreach pin [dict get $band_pins $band] {
      lassign [$pin getAvgXY] found x y
      set sum [expr { $sum + $y }]
    }
    set band_net [trunk_buffer tile_clock_band$band $half_net $spine_x [expr { $sum / 2.0 }]]
    foreach pin [dict get $band_pins $band] {
      $pin connect $band_net
    }
  }
}
utl::info FLW 982 "clock trunk: 8 buffers to [llength $tile_pins] tile clock pins"

# TRUNK BALANCE
# Each tile's flops sit behind its own tree, whose mean insertion at SS is
# read from the tile's slow view. Buffers go in front of the trunk's root
# until the tiles' flops arrive, on average, with the top's registers.
estimate_parasitics -placement
set view [open $::env(RBT_TILE_VIEWS)/rbt_tile_slow.lib]
set text [read $view]
close $view
set internal {}
# The pattern spells its braces as \x7b and \x7d, so that the braces of the
# loop body still balance.
foreach kind { min max } {
  set pattern [string map [list KIND $kind] \
    {timing_type : KIND_clock_tree_path;[^\x7d]*?cell_rise\(scalar\) \x7b\s+values\("([0-9.]+)"}]
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 983 "clock trunk: no ${kind}_clock_tree_path in the tile's slow view"
  }
  lappend internal $value
}
set internal_ps [expr { ([lindex $internal 0] + [lindex $internal 1]) / 2.0 }]

proc trunk_arrivals { tile_pins } {
  set sum 0.0
  set count 0
  dict for { pin corners } [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set sum [expr { $sum + [dict get $corners slow] }]
    incr count
  }
  set register_ps [expr { $sum / $count * 1e12 }]
  set sum 0.0
  foreach pin $tile_pins {
    set vertex [lindex [[get_pins [[$pin getInst] getName]/clk] vertices] 0]
    set sum [expr { $sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk slow] }]
  }
  return [list $register_ps [expr { $sum / [llength $tile_pins] * 1e12 }]]
}

lassign [trunk_arrivals $tile_pins] register_ps pin_ps
set late_ps [expr { $register_ps - $pin_ps - $internal_ps }]
set count [expr { max(0, int(round($late_ps / $::env(RBT_GATE_BUFFER_PS)))) }]
set root_input [get_pins tile_clock_root/A]
lassign [[$block findInst tile_clock_root] getLocation] x y
for { set index 0 } { $index < $count } { incr index } {
  insert_buffer -buffer_cell $::env(RBT_GATE_BUFFER) -load_pins $root_input \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name tile_clock_delay_$index -net_name tile_clock_delay_net_$index
}
estimate_parasitics -placement
lassign [trunk_arrivals $tile_pins] register_ps pin_ps
utl::info FLW 984 [format "clock trunk: %d delay buffers; registers at %.1f ps, tile pins at %.1f ps,\
  tile flops at %.1f ps (%.1f inside) at SS" $count $register_ps $pin_ps [expr { $pin_ps + $internal_ps }] $internal_ps]
