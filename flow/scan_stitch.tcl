# SCAN CHAINS
# Chains are stitched by location once the cells have a first place: the flops
# are taken in rows from north to south, west to east and back, and cut into
# as many chains of equal length as there are scan_in ports. Where a level
# names a macro master in RBT_SCAN_MACRO, chain k then runs through every
# chain of the k-th such instance, in name order, before it leaves the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
foreach port [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$port getName]] } {
    incr chain_count
  }
}
if { $chain_count == 0 } {
  utl::error FLW 911 "scan: the design has no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    if { ![$inst isPlaced] } {
      utl::error FLW 912 "scan: [$inst getName] has no place yet"
    }
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 913 "scan: [llength $flops] scan flops for $chain_count chains"
}

# Rows of RBT_SCAN_ROW_UM, serpentine
set row_pitch [expr { round($::env(RBT_SCAN_ROW_UM) * $dbu) }]
proc serpentine { items pitch } {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr { -($y / $pitch) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] {*}$item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 4 $keyed]]] {
    lindex $entry 5
  }]
}

set located {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  lappend located [list $x $y [$flop getName] $flop]
}

# A link between registers behind different clock gates carries the derate
# on both unshared branches, and nearly every such link took a hold buffer.
# With RBT_SCAN_BY_GATE, the chain runs through all registers of one gate
# before it moves on, and the gates are taken in rows by their centre.
if { [info exists ::env(RBT_SCAN_BY_GATE)] && $::env(RBT_SCAN_BY_GATE) } {
  set groups [dict create]
  foreach item $located {
    set flop [lindex $item 3]
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $item
  }
  set centres {}
  dict for { name members } $groups {
    set sum_x 0
    set sum_y 0
    foreach item $members {
      set sum_x [expr { $sum_x + [lindex $item 0] }]
      set sum_y [expr { $sum_y + [lindex $item 1] }]
    }
    set count [llength $members]
    lappend centres [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $name $members]
  }
  set ordered {}
  foreach members [serpentine $centres $row_pitch] {
    lappend ordered {*}[serpentine $members $row_pitch]
  }
  utl::info FLW 916 "scan: [dict size $groups] clock branches, taken one at a time"
} else {
  set ordered [serpentine $located $row_pitch]
}

set macros {}
if { [info exists ::env(RBT_SCAN_MACRO)] && $::env(RBT_SCAN_MACRO) ne "" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(RBT_SCAN_MACRO) } {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set macros [lmap entry [lsort -dictionary -index 0 $macros] { lindex $entry 1 }]
  if { [llength $macros] != $chain_count } {
    utl::error FLW 914 "scan: [llength $macros] $::env(RBT_SCAN_MACRO) for $chain_count chains"
  }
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

proc remove_if_unloaded { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    return
  }
  foreach driver $drivers {
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# STITCH
set total [llength $ordered]
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$input_port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }
  foreach flop [lrange $ordered $first $last] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [driven_net $block [$flop findITerm QN]]
  }

  if { [llength $macros] } {
    set macro [lindex $macros $chain]
    set ports {}
    foreach iterm [$macro getITerms] {
      set port [[$iterm getMTerm] getName]
      if { [string match {scan_in\[*\]} $port] } {
        lappend ports $port
      }
    }
    foreach port [lsort -dictionary $ports] {
      set scan_input [$macro findITerm $port]
      set old [$scan_input getNet]
      $scan_input disconnect
      remove_if_unloaded $old
      $scan_input connect $net
      set net [driven_net $block [$macro findITerm [string map {scan_in scan_out} $port]]]
    }
  }

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$output_port getNet]
  $output_port disconnect
  $output_port connect $net
  remove_if_unloaded $old
  lappend lengths [expr { $last - $first + 1 }]
}

utl::info FLW 915 "scan: $chain_count chains of $lengths flops"
