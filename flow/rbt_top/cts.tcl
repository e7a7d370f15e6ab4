# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above at about 19, so delays are estimated on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder puts SRAMs on the tiles' macro tree, which clocks them well
# ahead of the registers around them. Their clock pins leave the clock net
# here and are hung on the register tree once it is built (eco.tcl).
set ::rbt_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm clk]
    if { [$pin getNet] ne "NULL" } {
      lappend ::rbt_sram_clocks [$inst getName]
      $pin disconnect
    }
  }
}
utl::info FLW 971 "cts: [llength $::rbt_sram_clocks] SRAM clock pins taken off the tree"
