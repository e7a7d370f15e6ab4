# LIBRARIES
# The kit's Liberty warns about timing groups on output pins, thousands of times.
suppress_msg 1212
foreach lib $::env(RBT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# Each hardened block is linked from its own netlist, so that timing runs
# through every copy. A cell or module without a model stops the link.
foreach netlist $::env(RBT_NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $::env(RBT_TOP)

# PARASITICS
foreach {path spef} $::env(RBT_SPEFS) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# A driver without parasitics counts only where it reaches a load. The tree
# builder's dummy loads and unused input ports drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if { ![string match " *" $line] } {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set port [get_ports -quiet $name]
    if { $port eq "" } {
      lappend unannotated "$name (not found)"
      continue
    }
    set pin [sta::get_port_pin $port]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loads 0
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        set loads 1
        break
      }
    }
    $edges finish
    if { $loads } {
      lappend unannotated $name
      break
    }
  }
}
puts "figure unannotated_drivers [llength $unannotated]"
set file [open $::env(RBT_REPORTS)/unannotated.txt w]
puts $file [join $unannotated "\n"]
close $file

# CONSTRAINTS
# The SDC counts its port budgets from the built tree's mean arrival, which
# needs the parasitics read first.
set ::clock_tree_built 1
source $::env(RBT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
write_sdc -no_timestamp $::env(RBT_REPORTS)/constraints.sdc
