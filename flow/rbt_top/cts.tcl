# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and M5 has about 19, so
# the register tree is estimated on M5. The tile trunk is measured on M6 and
# M7 in clock_trunk.tcl, which sets M5 back afterwards.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder puts SRAMs on the tiles' macro tree, which clocks them well
# ahead of the registers around them. Their clock pins leave the clock net
# here and are hung on the register tree once it is built (eco.tcl), on the
# leaf of a register that no clock gate drives.
set block [ord::get_db_block]

set clock_net [[$block findBTerm clk] getNet]
set ::rbt_sram_clocks {}
set ::rbt_tile_clocks {}
set ::rbt_free_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "rbt_tile" } {
    lappend ::rbt_tile_clocks [$inst getName]
    [$inst findITerm clk] disconnect
  } elseif { [string match fakeram* $master] } {
    set pin [$inst findITerm clk]
    if { [$pin getNet] eq $clock_net } {
      lappend ::rbt_sram_clocks [$inst getName]
      $pin disconnect
    }
  } elseif { [regexp {^(SDF|DFF)} $master] && [[$inst findITerm CLK] getNet] eq $clock_net } {
    lappend ::rbt_free_registers [$inst getName]
  }
}
utl::info FLW 971 "cts: [llength $::rbt_tile_clocks] tile and [llength $::rbt_sram_clocks] SRAM clock pins taken off the tree,\
  [llength $::rbt_free_registers] ungated registers to hang them on"

if { [info exists ::env(RBT_GATE_SPLIT_UM)] && $::env(RBT_GATE_SPLIT_UM) > 0 } {
  source $::env(RBT_ROOT)/flow/rbt_top/gate_split.tcl
}

# The register tree's own trunk along the spine (clock_spine.tcl)
if { [info exists ::env(RBT_CLOCK_SPINE_BANDS)] && $::env(RBT_CLOCK_SPINE_BANDS) > 0 } {
  source $::env(RBT_ROOT)/flow/rbt_top/clock_spine.tcl
}
