# TREE BUILDER'S DELAY BUFFERS OFF
# The tree builder balances its register tree against the clock gates'
# branches with chains of delay buffers ("delaybuf_*"). In the seventh run
# every ungated register sat behind five of them at the root, about 125 ps,
# and the end strips' ungated registers came out 70 to 100 ps after the gated
# ones beside them (runs/rbt_top_seventh_run.rst). -delay_buffer_derate 0
# left the same 68 buffers. They are taken out here, each buffer's loads
# joined to its input net, and the gated branches are balanced afterwards
# with signoff's own arrivals (clock_balance.tcl).
set block [ord::get_db_block]
set removed 0
set names {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend names [$inst getName]
  }
}
foreach name $names {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input eq "NULL" || $output eq "NULL" } {
    utl::error FLW 989 "clock delays: $name has an open input or output"
  }
  if { [llength [$output getBTerms]] > 0 } {
    utl::error FLW 989 "clock delays: $name drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 990 "clock delays: $removed of the tree builder's delay buffers removed"
