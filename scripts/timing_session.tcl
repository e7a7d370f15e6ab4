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

# PORT BUDGET REFERENCE
# The SDC counts its port budgets from the register nearest the mean clock
# arrival (at_mean_arrival of the sign-off command's SDC helper). In the
# level's own session the hardened blocks and SRAMs are macros, which the
# helper leaves out of that mean. Linked flat, the blocks' flops are
# registers too and would move the mean, and the reference with it, into a
# block (a tile flop 642.4 ps after clk on the routed top, against the top's
# own mean). The SDC therefore asks this procedure, where it exists, for the
# reference: the same rule over the registers outside the instances that are
# linked from a netlist of their own and outside the SRAMs.
proc ::rbt_flat_reference { clock } {
  set hard {}
  foreach {path spef} $::env(RBT_SPEFS) {
    if { $path ne "-" } {
      lappend hard "$path/"
    }
  }
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $hard {
      if { [string first $prefix $name] == 0 } {
        set inside 1
        break
      }
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { $inside || [string match "fakeram*" $cell] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "-INF" || $late eq "INF" || $late eq "-INF" } {
      continue
    }
    lappend times [list $pin [expr { ($early + $late) / 2.0 }]]
  }
  if { [llength $times] == 0 } {
    error "rbt_flat_reference: no register of the level's own reaches $clock"
  }
  set sum 0.0
  foreach entry $times {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  set mean [expr { $sum / [llength $times] }]
  set best {}
  set best_off Inf
  foreach entry [lsort -index 0 -command { apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }} } $times] {
    set off [expr { abs([lindex $entry 1] - $mean) }]
    if { $off < $best_off } {
      set best_off $off
      set best [lindex $entry 0]
    }
  }
  puts [format "figure reference_mean_ps %.2f" $mean]
  puts "figure reference_registers [llength $times]"
  puts "reference_pin [get_full_name $best]"
  return [list -clock [get_name [get_clocks $clock]] -reference_pin $best]
}

# CONSTRAINTS
# The SDC counts its port budgets from the built tree's mean arrival, which
# needs the parasitics read first.
set ::clock_tree_built 1
source $::env(RBT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
write_sdc -no_timestamp $::env(RBT_REPORTS)/constraints.sdc
