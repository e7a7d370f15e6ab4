# REGISTER CLOCK SPINE
# The tree builder's H-tree spans the whole die, and the registers lie in the
# spine between the tile columns and in the end strips, a region 746 um tall
# and about 110 um wide. In the seventh run its branch points stopped at
# y = 569 um, north-end leaves hung on 115 um long-wire repair buffers, and
# the ungated registers spread from 535 to 697 ps, behind five delay buffers
# that the tree builder put at the root to balance them to the clock gates
# (runs/rbt_top_seventh_run.rst).
#
# Here the register tree gets a designed trunk instead: a one-dimensional H
# along the spine's centre line, from a root at the middle of the sinks'
# height through two and four branch points to RBT_CLOCK_SPINE_BANDS band
# nodes, each at the middle of an equal band of the sinks' height, so that
# every band node sees the same wire and the same drivers. Each band node
# drives two taps: one for the band's ungated registers and one for its
# clock gates. The tree builder then builds only below the taps and the
# gates (-clk_nets), and eco.tcl balances the two kinds at the taps with
# measured arrivals (clock_spine_balance.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands $::env(RBT_CLOCK_SPINE_BANDS)
if { $bands < 2 || ($bands & ($bands - 1)) != 0 } {
  utl::error FLW 960 "clock spine: RBT_CLOCK_SPINE_BANDS is $bands, a power of two from 2 is needed"
}
set clock_net [[$block findBTerm clk] getNet]

proc spine_buffer { name input x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(RBT_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int(round($x * $dbu)) - [$master getWidth] / 2 }] \
    [expr { int(round($y * $dbu)) - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  lappend ::rbt_spine_insts $inst
  return $net
}

# Sinks on the clock port's net: ungated registers and clock gates
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [string match ICG* [$master getName]] } {
    lappend gates $iterm
  } elseif { [regexp {^(SDF|DFF)} [$master getName]] } {
    lappend registers $iterm
  } else {
    utl::error FLW 961 "clock spine: [[$iterm getInst] getName] ([$master getName]) on clk is neither register nor clock gate"
  }
}
set low 1e12
set high -1e12
foreach iterm [concat $registers $gates] {
  lassign [$iterm getAvgXY] found x y
  set low [expr { min($low, $y / double($dbu)) }]
  set high [expr { max($high, $y / double($dbu)) }]
}

# Centre line between the tile columns' clock pins
set xs {}
foreach name $::rbt_tile_clocks {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  lappend xs [expr { $x / double($dbu) }]
}
set xs [lsort -real $xs]
set half [expr { [llength $xs] / 2 }]
set spine_x [expr { ([lindex $xs [expr { $half - 1 }]] + [lindex $xs $half]) / 2.0 }]

# Input buffer at the clock pin (RBT_CLOCK_SPINE_INPUT_BUFFER = 1)
# The port's assumed driver (BUFx4 in the SDC) drives the 155 um of wire to
# the spine alone. A trunk buffer at the pin made the registers' taps only
# 6.6 ps earlier, and one gated tap came out 80 ps later than without it,
# which moved every register 60 ps later (c4 against c3,
# runs/rbt_top_eighth_run.rst), so it is off by default.
set ::rbt_spine_insts {}
set spine_input $clock_net
if { [env_var_equals RBT_CLOCK_SPINE_INPUT_BUFFER 1] } {
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  set core [$block getCoreArea]
  set pin_x [expr { max($pin_x, [$core xMin] / double($dbu) + 2.0) }]
  set spine_input [spine_buffer clock_spine_input $clock_net $pin_x $pin_y]
}

# The H along the centre line
set height [expr { ($high - $low) / $bands }]
set nodes [list [list [spine_buffer clock_spine_root $spine_input $spine_x [expr { ($low + $high) / 2.0 }]] 0 $bands]]
set level 0
while { 1 } {
  set next {}
  foreach node $nodes {
    lassign $node net first count
    if { $count == 1 } {
      lappend next $node
      continue
    }
    set half_count [expr { $count / 2 }]
    foreach start [list $first [expr { $first + $half_count }]] {
      set y [expr { $low + ($start + $half_count / 2.0) * $height }]
      set name [expr { $half_count == 1 ? "clock_spine_band$start" : "clock_spine_l${level}_$start" }]
      lappend next [list [spine_buffer $name $net $spine_x $y] $start $half_count]
    }
  }
  set nodes $next
  incr level
  if { [llength $nodes] == $bands } {
    break
  }
}

# Taps and sinks
set ::rbt_spine_register_taps {}
set ::rbt_spine_gate_taps {}
set tap_nets {}
foreach node $nodes {
  lassign $node net band
  set y [expr { $low + ($band + 0.5) * $height }]
  set register_net [spine_buffer clock_spine_regs$band $net $spine_x $y]
  # With RBT_CLOCK_SPINE_GATES_EARLY = 1 the gate tap hangs on the band
  # node's input, one buffer ahead of the register tap, since the gated
  # branches arrive 30 to 60 ps after the registers' (c3,
  # runs/rbt_top_eighth_run.rst).
  set gate_input $net
  if { [env_var_equals RBT_CLOCK_SPINE_GATES_EARLY 1] } {
    set gate_input [[[$block findInst clock_spine_band$band] findITerm A] getNet]
  }
  set gate_net [spine_buffer clock_spine_gates$band $gate_input $spine_x $y]
  lappend ::rbt_spine_register_taps clock_spine_regs$band
  lappend ::rbt_spine_gate_taps clock_spine_gates$band
  dict set tap_nets $band [list $register_net $gate_net]
}
foreach iterm $registers {
  lassign [$iterm getAvgXY] found x y
  set band [expr { min($bands - 1, max(0, int(($y / double($dbu) - $low) / $height))) }]
  $iterm disconnect
  $iterm connect [lindex [dict get $tap_nets $band] 0]
}
foreach iterm $gates {
  lassign [$iterm getAvgXY] found x y
  set band [expr { min($bands - 1, max(0, int(($y / double($dbu) - $low) / $height))) }]
  $iterm disconnect
  $iterm connect [lindex [dict get $tap_nets $band] 1]
}
detailed_placement
foreach inst $::rbt_spine_insts {
  $inst setPlacementStatus FIRM
}

# The tree builder builds below the taps and behind every clock gate.
set clock_nets {}
dict for { band nets } $tap_nets {
  foreach net $nets {
    if { [llength [$net getITerms]] > 1 } {
      lappend clock_nets [$net getName]
    }
  }
}
foreach iterm $gates {
  set output [[$iterm getInst] findITerm GCLK]
  if { [$output getNet] ne "NULL" } {
    lappend clock_nets [[$output getNet] getName]
  }
}
# The tree builder splits the list at spaces and looks each name up as it
# stands, escapes included, so it is passed in braces as one plain string.
foreach name $clock_nets {
  if { [string first "\{" $name] >= 0 || [string first "\}" $name] >= 0 || [string first " " $name] >= 0 } {
    utl::error FLW 966 "clock spine: net name $name cannot be passed to the tree builder"
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets \{[join $clock_nets " "]\}"
utl::info FLW 962 [format "clock spine: %d bands of %.1f um at x = %.1f um, %d registers and %d clock gates,\
  %.1f um of wire from the root to each band node, %d nets for the tree builder" $bands $height $spine_x \
  [llength $registers] [llength $gates] [expr { ($bands - 1) * $height / 2.0 }] [llength $clock_nets]]
