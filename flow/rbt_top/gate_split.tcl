# GATE SPLIT
# A clock gate whose registers spread along the spine has a subtree of its
# own that the tree builder balances against the rest with delay buffers at
# the register tree's root, so every register comes late. Before the tree is
# built, each gate whose registers span more than RBT_GATE_SPLIT_UM in height
# keeps the registers of one strip of that height, and each further strip of
# at least RBT_GATE_SPLIT_MIN registers gets a copy of the gate at its
# registers' centre, on the same clock, enable and test enable. Sourced from
# cts.tcl before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr { round($::env(RBT_GATE_SPLIT_UM) * $dbu) }]
set copies 0
set split 0

proc nearest_strip { index large } {
  set best [lindex $large 0]
  foreach candidate $large {
    if { abs($candidate - $index) < abs($best - $index) } {
      set best $candidate
    }
  }
  return $best
}

foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if { $output eq "NULL" } {
    continue
  }
  # Only a gate that drives its registers directly
  set sinks {}
  set direct 1
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set direct 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $y $x $iterm]
  }
  if { !$direct || [llength $sinks] == 0 } {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  if { $high - $low <= $strip } {
    continue
  }
  # Strips from the south; the strip that holds the gate keeps it.
  set strips [dict create]
  foreach sink $sinks {
    dict lappend strips [expr { ([lindex $sink 0] - $low) / $strip }] $sink
  }
  # A strip of fewer than RBT_GATE_SPLIT_MIN registers joins the nearest
  # larger one.
  set large [lsort -integer [dict keys [dict filter $strips script { index members } {
    expr { [llength $members] >= $::env(RBT_GATE_SPLIT_MIN) }
  }]]]
  if { [llength $large] < 2 } {
    continue
  }
  set merged [dict create]
  dict for { index members } $strips {
    dict lappend merged [nearest_strip $index $large] {*}$members
  }
  set strips $merged
  lassign [$gate getLocation] gate_x gate_y
  set own [nearest_strip [expr { ($gate_y - $low) / $strip }] $large]
  dict for { index members } $strips {
    if { $index == $own } {
      continue
    }
    set name "[$gate getName]_strip$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    foreach pin { CLK ENA SE } {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      set sum_x [expr { $sum_x + [lindex $sink 1] }]
      set sum_y [expr { $sum_y + [lindex $sink 0] }]
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength $members]
    $copy setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split
}
utl::info FLW 941 "gate split: $split gates spread over more than $::env(RBT_GATE_SPLIT_UM) um, $copies copies added"
# The copies stand where their registers' centre is; legalise them.
detailed_placement
