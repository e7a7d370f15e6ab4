# SETUP ECO ON A ROUTED LEVEL
# The last setup misses are mended by swapping cells for their SLVT twins,
# none of them on a path that then misses hold. This session chooses them.
source $::env(RBT_ROOT)/flow/eco_load.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# A cell swap marks its nets for the global router, which must be set up
# first or the swap crashes.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

proc rbt_swapped { masters } {
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend swapped $name
    }
  }
  return $swapped
}

# A faster twin on a short path can break hold, as a swapped launch flop
# did at FF in an earlier run. After each round, every swapped cell on a path
# whose hold slack is below RBT_ECO_HOLD_MARGIN goes back to its own master
# and is kept out of the next round, which looks for other cells.
set kept {}
for { set round 1 } { $round <= 4 } { incr round } {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(RBT_ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp -match_cell_footprint -verbose
  set swapped [rbt_swapped $masters]
  set back {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(RBT_ECO_HOLD_MARGIN) \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if { $inst eq "NULL" } {
        continue
      }
      set name [get_full_name $inst]
      if { [lsearch -exact $swapped $name] >= 0 && [lsearch -exact $back $name] < 0 } {
        lappend back $name
      }
    }
  }
  utl::info FLW 992 "eco round $round: [llength $swapped] cells swapped, [llength $back] on hold paths below\
    $::env(RBT_ECO_HOLD_MARGIN) ps go back"
  if { [llength $back] == 0 } {
    break
  }
  foreach name $back {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    set_dont_touch [get_cells $name]
    lappend kept $name
  }
}
if { [llength $kept] > 0 } {
  unset_dont_touch [get_cells $kept]
}
foreach name [rbt_swapped $masters] {
  set path [find_timing_paths -path_delay min -through [get_pins $name/*] -group_path_count 1]
  utl::info FLW 994 [format "eco: %s to %s, hold slack %.2f ps through it" $name \
    [[[$block findInst $name] getMaster] getName] [get_property $path slack]]
}

# SWAP LIST
# Ending the incremental global route strips the routing of the swapped
# cells' nets, so this session only writes the list, and eco_apply.tcl swaps
# the cells in the routed database.
set list [open $::env(RESULTS_DIR)/6_0_swaps.txt w]
foreach name [rbt_swapped $masters] {
  puts $list "$name [[[$block findInst $name] getMaster] getName]"
}
close $list
