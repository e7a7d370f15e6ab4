# SCAN CHAINS
# Top chain k runs as the RTL joins it, from scan_in[k] through tile k's two
# chains, and then from the tile's scan_out[1] through a share of the top's
# flops near the tile to scan_out[k]. Only the top's flops and the scan_out
# ports are rewired, so the tiles' scan pins keep their synthesized nets. The
# chain's last flop is the one nearest the port on the west edge: a tile pin
# in the spine would otherwise reach the west edge inside the port's 0.5 ns
# budget in func.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rbt_tile" } {
    if { ![regexp {u_tile(\d+)$} [$inst getName] -> index] } {
      utl::error FLW 931 "scan: no tile number in [$inst getName]"
    }
    dict set tiles $index $inst
  }
}
set chain_count [dict size $tiles]
if { $chain_count != 8 } {
  utl::error FLW 932 "scan: $chain_count tiles, 8 planned"
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    if { ![$inst isPlaced] } {
      utl::error FLW 933 "scan: [$inst getName] has no place yet"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
}
# LAST FLOPS
# For each chain the flop nearest its scan_out port, taken out of the shares.
# A reset synchroniser's stage never ends a chain.
set last_flops [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port eq "NULL" } {
    utl::error FLW 937 "scan: no port scan_out\[$chain\]"
  }
  set port_box [$port getBBox]
  set port_x [$port_box xCenter]
  set port_y [$port_box yCenter]
  set best -1
  set nearest -1
  for { set index 0 } { $index < [llength $flops] } { incr index } {
    lassign [lindex $flops $index] x y name inst
    if { [string match *reset_sync* $name] } {
      continue
    }
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest $index
    }
  }
  dict set last_flops $chain [lindex $flops $nearest 3]
  set flops [lreplace $flops $nearest $nearest]
}

set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 934 "scan: $total scan flops for $chain_count chains"
}

# SHARES
# Four groups of equal size by height, north to south, one for each tile row,
# and each group split into a west and an east half of equal size for tiles
# 2k and 2k+1. Chains then differ by at most one flop.
set by_height [lsort -integer -decreasing -index 1 [lsort -index 2 $flops]]
set shares {}
for { set row 0 } { $row < 4 } { incr row } {
  set group [lrange $by_height [expr { $row * $total / 4 }] [expr { ($row + 1) * $total / 4 - 1 }]]
  set group [lsort -integer -index 0 [lsort -index 2 $group]]
  set half [expr { [llength $group] / 2 }]
  dict set shares [expr { 2 * $row }] [lrange $group 0 [expr { $half - 1 }]]
  dict set shares [expr { 2 * $row + 1 }] [lrange $group $half end]
}

proc driven_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# STITCH
# Each share is taken in rows of RBT_SCAN_ROW_UM, serpentine, and in the
# direction that starts at the row nearest the tile's scan output. A link
# between registers of different clock branches carries the skew between
# them and nearly always needs hold buffers, so with RBT_SCAN_BY_GATE the
# chain runs through all of a share's registers behind one clock gate, or
# all of its ungated ones, before it moves on.
set row_pitch [expr { round($::env(RBT_SCAN_ROW_UM) * $dbu) }]
set by_gate [expr { [info exists ::env(RBT_SCAN_BY_GATE)] && $::env(RBT_SCAN_BY_GATE) }]
set branch_links 0

# Items {x y name payload} in serpentine rows; returns the payloads.
proc share_order { items southward pitch } {
  set keyed {}
  foreach item $items {
    lassign $item x y name payload
    set row [expr { $southward ? -($y / $pitch) : $y / $pitch }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $name $payload]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }]
}

set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set tile [dict get $tiles $chain]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tile_output [$tile findITerm "scan_out\[1\]"]
  set tile_output_net [$tile_output getNet]
  if { $tile_output_net eq "NULL" || [$port getNet] ne $tile_output_net } {
    utl::error FLW 935 "scan: [$tile getName]/scan_out\[1\] does not drive scan_out\[$chain\]"
  }
  set pin_y [[$tile_output getBBox] yCenter]
  set share [dict get $shares $chain]

  set top_y [lindex [lsort -integer -decreasing -index 1 $share] 0 1]
  set bottom_y [lindex [lsort -integer -index 1 $share] 0 1]
  set southward [expr { abs($pin_y - $top_y) < abs($pin_y - $bottom_y) }]
  if { $by_gate } {
    # Registers of one clock branch in a row, the branches taken in rows by
    # their centre.
    set groups [dict create]
    foreach entry $share {
      dict lappend groups [[[[lindex $entry 3] findITerm CLK] getNet] getName] $entry
    }
    set centres {}
    dict for { name members } $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        set sum_x [expr { $sum_x + [lindex $entry 0] }]
        set sum_y [expr { $sum_y + [lindex $entry 1] }]
      }
      set count [llength $members]
      lappend centres [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $name $members]
    }
    set ordered {}
    foreach members [share_order $centres $southward $row_pitch] {
      lappend ordered {*}[share_order $members $southward $row_pitch]
    }
    incr branch_links [expr { [dict size $groups] - 1 }]
  } else {
    set ordered [share_order $share $southward $row_pitch]
  }

  # The tile's second chain, the share and the last flop, then the port.
  $port disconnect
  # The tile's net keeps the port's name otherwise, and a Verilog netlist then
  # joins it to the port, with two drivers.
  $tile_output_net rename "u_tile${chain}_scan_out"
  set net $tile_output_net
  foreach flop [concat $ordered [list [dict get $last_flops $chain]]] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [driven_net $block [$flop findITerm QN]]
  }
  $port connect $net
  lappend lengths [expr { [llength $ordered] + 1 }]
}

utl::info FLW 936 "scan: $chain_count chains of $lengths top flops, each behind its tile's chains"
if { $by_gate } {
  utl::info FLW 938 "scan: by clock branch, $branch_links links between branches"
}
