# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GEOMETRY
# Every strap position follows from the core and the placed macros, so the
# grid moves with the outline. The spine lies between the two tile columns,
# its macro columns are the merged x extents of the SRAMs, and its logic
# channels are the gaps between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_middle [expr { ($core_left + $core_right) / 2 }]

set spine_left $core_left
set spine_right $core_right
set sram_spans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set left [expr { [$box xMin] / double($dbu) }]
  set right [expr { [$box xMax] / double($dbu) }]
  if { $master eq "rbt_tile" } {
    if { $right < $core_middle } {
      set spine_left [expr { max($spine_left, $right) }]
    } else {
      set spine_right [expr { min($spine_right, $left) }]
    }
  } elseif { [string match fakeram* $master] } {
    lappend sram_spans [list $left $right]
  }
}
if { $spine_left == $core_left || $spine_right == $core_right || [llength $sram_spans] == 0 } {
  utl::error FLW 961 "pdn: no tile columns or spine SRAMs found"
}

set macro_columns {}
foreach span [lsort -real -index 0 $sram_spans] {
  lassign $span left right
  if { [llength $macro_columns] > 0 && $left <= [lindex $macro_columns end 1] + 0.01 } {
    lset macro_columns end 1 [expr { max([lindex $macro_columns end 1], $right) }]
  } else {
    lappend macro_columns [list $left $right]
  }
}
set channels {}
set x $spine_left
foreach column $macro_columns {
  lappend channels [list $x [lindex $column 0]]
  set x [lindex $column 1]
}
lappend channels [list $x $spine_right]

# Pairs of straps, VSS first, spread evenly from low to high
proc pairs { layer width spacing low high count } {
  set block [ord::get_db_block]
  set core_left [expr { [[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) }]
  set pair [expr { 2 * $width + $spacing }]
  set step [expr { $count > 1 ? ($high - $low - $pair) / ($count - 1) : 2 * $pair }]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch [format %.3f $step] -offset [format %.3f [expr { $low + $width / 2 - $core_left }]] \
    -number_of_straps $count -starts_with GROUND
}

# As many pairs at the pitch as fit inside the margins, centred on the span
proc centred { layer width spacing pitch margin low high } {
  set pair [expr { 2 * $width + $spacing }]
  set count [expr { int(($high - $low - $pair - 2 * $margin) / $pitch) + 1 }]
  set inset [expr { ($high - $low - ($count - 1) * $pitch - $pair) / 2 }]
  pairs $layer $width $spacing [expr { $low + $inset }] [expr { $high - $inset }] $count
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 runs at 5.4 um over the tile columns, for the end strips, and over the
# SRAM columns, whose M4 supply bars it crosses. In each logic channel the
# outer pairs stand just inside the row ends and the others split the rest
# at 5.4 um or less. With a plain 5.4 um pattern the rail segments beside
# a macro were fed from one end only, which gave the routed third run its
# worst drop.
set m5_pitch 5.4
set m5_pair [expr { 2 * 0.12 + 0.072 }]
centred M5 0.12 0.072 $m5_pitch 1.0 $core_left $spine_left
centred M5 0.12 0.072 $m5_pitch 1.0 $spine_right $core_right
foreach column $macro_columns {
  centred M5 0.12 0.072 $m5_pitch 1.0 {*}$column
}
foreach channel $channels {
  lassign $channel left right
  set low [expr { $left + $::env(MACRO_ROWS_HALO_X) + 0.1 }]
  set high [expr { $right - $::env(MACRO_ROWS_HALO_X) - 0.1 }]
  set count [expr { int(ceil(($high - $low - $m5_pair) / $m5_pitch)) + 1 }]
  pairs M5 0.12 0.072 $low $high $count
}

# M6 matches the tile's straps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 keeps 10.8 um over the spine, where it carries the bank outputs, and
# takes 5.4 um over the tiles, whose own grid it feeds and where the top
# routes little.
centred M7 0.544 0.576 5.4 0.5 $core_left $spine_left
centred M7 0.544 0.576 10.8 4.0 $spine_left $spine_right
centred M7 0.544 0.576 5.4 0.5 $spine_right $core_right

# M8 and M9 carry power only, at the kit's widest strap (M8 MAXWIDTH 2.0)
# and the 1.0 um spacing of wide parallel runs. Both patterns are centred on
# the core, as the bump grid is on the die, so every 16 um pad covers two or
# three straps of its own net.
set top_pitch 6.0
set top_width 2.0
set top_spacing [expr { $top_pitch / 2 - $top_width }]
foreach { layer low high } [list M8 $core_bottom $core_top M9 $core_left $core_right] {
  set span [expr { $high - $low }]
  set count [expr { int(($span - $top_pitch / 2 - $top_width) / $top_pitch) + 1 }]
  set inset [expr { ($span - ($count - 1) * $top_pitch - $top_pitch / 2 - $top_width) / 2 }]
  add_pdn_stripe -grid core -layer $layer -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset [format %.3f [expr { $inset + $top_width / 2 }]] -starts_with GROUND
}

# The M6-M7 and M8-M9 vias take wider cut pitches than pdngen's, which break
# the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The tile's grid ends in M6 straps, which the top's M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells rbt_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, which the core's M5
# straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
add_pdn_connect -grid sram -layers {M4 M5}
