# FAR REGISTERS ON A NEARER LEAF
# The tree builder clusters a small gated net's registers by load alone, so
# one leaf buffer can reach registers 130 um away while another leaf of the
# same branch sits beside them. Those registers are the latest of the block
# in the estimate, and such long leaves gave the third run's clock slew at
# TT. A register more than reach_um from its leaf buffer moves to the leaf
# of its own branch whose buffer is nearest, when that is less than half as
# far. A buffer put in front of the far registers instead made them later.
source [file join $::env(RBT_ROOT) flow clock_gates.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um 40.0

proc is_register_clock { iterm } {
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] }]
}

# Leaf buffers by branch
set branch_leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [is_register_clock $iterm] } {
      incr registers
    }
  }
  if { $registers == 0 } {
    continue
  }
  set gate [clock_source $net]
  set key [expr { $gate eq "root" ? "root" : [$gate getName] }]
  lassign [$driver getAvgXY] found x y
  dict lappend branch_leaves $key [list $net $x $y]
}

# Moves
set moved 0
set leaves_touched [dict create]
dict for { key leaves } $branch_leaves {
  if { [llength $leaves] < 2 } {
    continue
  }
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      if { ![is_register_clock $iterm] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set own [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]
      if { $own <= $reach_um } {
        continue
      }
      set best $own
      set target ""
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set distance [expr { (abs($x - $other_x) + abs($y - $other_y)) / double($dbu) }]
        if { $distance < $best } {
          set best $distance
          set target $other_net
        }
      }
      if { $target ne "" && $best < $own / 2 } {
        $iterm disconnect
        $iterm connect $target
        dict set leaves_touched [$net getName] 1
        incr moved
      }
    }
  }
}
utl::info FLW 988 [format "clock leaves: %d registers more than %.0f um from their leaf buffer moved to a nearer leaf,\
  from %d leaves" $moved $reach_um [dict size $leaves_touched]]
