# MACROS
# Every macro is found by its master, and its place follows from its number:
# the tile's, the node bank's, the traversal lane's or the ray state port's.
set block [ord::get_db_block]

proc number_in { name pattern } {
  set plain [string map {\\ {}} $name]
  if { ![regexp [format {%s\[(\d+)\]} $pattern] $plain -> number]
    && ![regexp [format {%s(\d+)$} $pattern] $plain -> number] } {
    utl::error FLW 951 "macros: no number after $pattern in $name"
  }
  return $number
}

set tiles {}
set node_banks {}
set wide_stacks {}
set narrow_stacks {}
set ray_states {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    rbt_tile {
      dict set tiles [number_in $name u_tile] $inst
    }
    fakeram_256x128 {
      if { [string match *nodebuf* $name] } {
        dict set node_banks [number_in $name bank] $inst
      } else {
        dict set wide_stacks [number_in $name lane] $inst
      }
    }
    fakeram_256x64 {
      dict set narrow_stacks [number_in $name lane] $inst
    }
    fakeram7_64x256 {
      dict set ray_states [number_in $name port] $inst
    }
  }
}
foreach { kind count } { tiles 8 node_banks 8 wide_stacks 4 narrow_stacks 4 ray_states 2 } {
  if { [dict size [set $kind]] != $count } {
    utl::error FLW 952 "macros: [dict size [set $kind]] $kind, $count planned"
  }
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# GEOMETRY
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set channel $::env(RBT_TILE_CHANNEL)
set end_height [expr { ([um [$core dy]] - 4 * $tile_height - 3 * $channel) / 2 }]
lassign $::env(RBT_SPINE_CHANNELS) west_channel lane_channel east_channel
set spine_left [expr { $core_left + $tile_width }]
set spine_right [expr { $core_right - $tile_width }]

# TILES
# The west column is upright and the east column mirrored, so that every tile
# has its pin edge on the spine. Row k holds tiles 2k and 2k+1, north to south.
for { set row 0 } { $row < 4 } { incr row } {
  set row_top [expr { $core_top - $end_height - $row * ($tile_height + $channel) }]
  set row_bottom [expr { $row_top - $tile_height }]
  place [dict get $tiles [expr { 2 * $row }]] $core_left $row_bottom R0
  place [dict get $tiles [expr { 2 * $row + 1 }]] [expr { $core_right - $tile_width }] $row_bottom MY
  dict set row_middle $row [expr { $row_bottom + $tile_height / 2 }]
}

# SPINE BANDS
# Band k, west to east: node bank 2k with its pins on the west channel, the
# wide stack macro of lane k back to back with it and facing the lane's
# channel, the narrow stack macro facing the same channel, and node bank 2k+1
# back to back with it and facing the east channel. Each macro sits at the
# middle of its tile row.
for { set band 0 } { $band < 4 } { incr band } {
  set middle [dict get $row_middle $band]
  set x [expr { $spine_left + $west_channel }]
  foreach { inst orientation } [list \
    [dict get $node_banks [expr { 2 * $band }]] R0 \
    [dict get $wide_stacks $band] MY \
    lane_channel {} \
    [dict get $narrow_stacks $band] R0 \
    [dict get $node_banks [expr { 2 * $band + 1 }]] MY] {
    if { $inst eq "lane_channel" } {
      set x [expr { $x + $lane_channel }]
      continue
    }
    set height [um [[$inst getMaster] getHeight]]
    place $inst $x [expr { $middle - $height / 2 }] $orientation
    set x [expr { $x + [um [[$inst getMaster] getWidth]] }]
  }
}

# NORTH END
# The two ray state macros face each other across the feeder's channel, at
# the foot of the north strip, which leaves its top to the port registers.
set spine_middle [expr { ($spine_left + $spine_right) / 2 }]
set west_state [dict get $ray_states 0]
set state_width [um [[$west_state getMaster] getWidth]]
set state_bottom [expr { $core_top - $end_height + 2 * $::env(MACRO_ROWS_HALO_Y) }]
place $west_state [expr { $spine_middle - $lane_channel / 2 - $state_width }] $state_bottom MY
place [dict get $ray_states 1] [expr { $spine_middle + $lane_channel / 2 }] $state_bottom R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    utl::info FLW 953 [format "macros: %s %s at %.3f %.3f %s" [$inst getName] \
      [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }
}

# SRAM PIN ESCAPES
# Every SRAM has its pins on one edge, and the placer had packed the cells of
# the lane channel against them. With the hold buffers that the banks' inputs
# need, the channel beside lane 1's stack overflowed global routing about
# eightfold. A soft blockage in front of each pin edge keeps the first
# placement out of it, and leaves it to the hold and repair buffers.
set depth [expr { int($::env(RBT_SRAM_ESCAPE_UM) * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set x1 [$box xMax]
    set x2 [expr { [$box xMax] + $depth }]
  } else {
    set x1 [expr { [$box xMin] - $depth }]
    set x2 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
utl::info FLW 954 "macros: soft blockages of $::env(RBT_SRAM_ESCAPE_UM) um in front of the SRAM pin edges"
