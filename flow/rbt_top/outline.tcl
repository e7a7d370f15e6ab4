# OUTLINE
# The core is two columns of four tiles either side of the spine. Each spine
# band holds, from west to east, a logic channel, a node bank and the wide
# stack macro back to back, the lane's channel, the narrow stack macro and the
# other node bank back to back, and a second logic channel. The north and
# south ends are strips of equal height across the core, so that the middle
# channel between tile rows 1 and 2 lies at mid-height, where the clock enters.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach name { rbt_tile fakeram_256x128 fakeram_256x64 } {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 941 "outline: no LEF for $name"
  }
  dict set width $name [expr { [$master getWidth] / double($dbu) }]
  dict set height $name [expr { [$master getHeight] / double($dbu) }]
}

set tile_width [dict get $width rbt_tile]
set tile_height [dict get $height rbt_tile]
lassign $::env(RBT_SPINE_CHANNELS) west_channel lane_channel east_channel
set spine_width [expr { $west_channel + $lane_channel + $east_channel
  + 3 * [dict get $width fakeram_256x128] + [dict get $width fakeram_256x64] }]
set core_width [expr { 2 * $tile_width + $spine_width }]
set core_height [expr { 4 * $tile_height + 3 * $::env(RBT_TILE_CHANNEL) + 2 * $::env(RBT_END_HEIGHT) }]

# Whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil($core_height / $row_height - 1e-6) * $row_height }]

set margin $::env(RBT_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { 2 * $margin + $core_width }] \
  [expr { 2 * $margin + $core_height }]]
utl::info FLW 942 [format "outline: tile %.3f x %.3f um, spine %.3f um, core %.3f x %.3f um, die %s" \
  $tile_width $tile_height $spine_width $core_width $core_height $::env(DIE_AREA)]
