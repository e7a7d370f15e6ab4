# CLOCK PIN BUFFERS
# Procedures shared by the tile's global route stage and the routed levels'
# repair ECO (flow/eco_repair.tcl). A leaf whose registers lie far from its
# buffer, or that ends on an SRAM's clock pin (25 fF), gives those pins the
# slew of the whole wire. Each SRAM pin over the limit gets a buffer at the
# pin, and each leaf's other pins over it one buffer at their centre, fed
# from the leaf where it ends, so that nothing above the leaf changes.

# Register and SRAM clock pins whose slew at the slowest corner is over
# limit (ps), grouped by their net. Clock pins of instances of skip_master,
# such as hardened blocks that hang on the trunk, are left out.
proc rbt_clock_pins_over { limit { skip_master "" } } {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq $skip_master } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isDoNotTouch] } {
      utl::warn FLW 942 "clock pins: [get_full_name $pin] ($slew ps) is on a net held as it is"
      continue
    }
    dict lappend over [$net getName] [list $pin $slew [[$inst getMaster] isBlock]]
  }
  return $over
}

# Buffers the pins of rbt_clock_pins_over's dictionary with buffer_cell,
# naming the buffers and their nets from prefix. Returns the buffers' count.
proc rbt_buffer_clock_pins { over buffer_cell prefix } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  dict for { name pins } $over {
    set groups {}
    set registers {}
    foreach entry $pins {
      lassign $entry pin slew macro
      if { $macro } {
        lappend groups [list $pin]
      } else {
        lappend registers $pin
      }
    }
    if { [llength $registers] > 0 } {
      lappend groups $registers
    }
    set net [get_nets -of_objects [lindex $pins 0 0]]
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set x [expr { $sum_x / double([llength $group]) / $dbu }]
      set y [expr { $sum_y / double([llength $group]) / $dbu }]
      # insert_buffer appends a number to both names and returns the buffer.
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net $net \
        -load_pins $group -location [list $x $y] -buffer_name ${prefix}_buffer_$index \
        -net_name ${prefix}_net_$index]]
      if { $buffer eq "NULL" } {
        utl::error FLW 950 "clock pins: no buffer for [llength $group] pins of $name"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      utl::info FLW 945 [format "clock pins: %s at (%.1f, %.1f) um for %d pins of %s" \
        [$buffer getName] $x $y [llength $group] $name]
      incr index
    }
  }
  return $index
}
