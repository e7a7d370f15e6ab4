# PORT REGISTERS
# The five skid buffers' registers are placed in the rows along their ports'
# edge, under the pins they serve, and held there through global and detailed
# placement. Left to the placer, the miss and tmax ports' registers were drawn
# hundreds of um towards their logic, and the port paths took that wire inside
# their budgets (runs/rbt_top_fifth_run.rst). cts.tcl releases them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set modules { u_ray_port u_tmax_port u_fill_port u_leaf_port u_miss_port }
set search_depth 3
set fanout_limit 16
set reach_um 3.0

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers by module
set registers [dict create]
foreach inst [$block getInsts] {
  if { ![is_register $inst] } {
    continue
  }
  set module [lindex [split [$inst getName] /] 0]
  if { $module in $modules } {
    dict lappend registers $module $inst
  }
}
if { [dict size $registers] != [llength $modules] } {
  utl::error FLW 991 "port registers: registers found in [dict keys $registers], expected $modules"
}

# Ports by pin position
# Each register belongs to the port that reaches it through the fewest
# combinational cells, searched from all ports at once. Nets with more than
# a few pins (enables, selects) are not followed.
set owner [dict create]
set front {}
foreach port [$block getBTerms] {
  if { [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL" } {
    continue
  }
  set pins [$port getBPins]
  if { [llength $pins] == 0 } {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  lappend front [list [$port getNet] [$box xCenter] [$box yCenter]]
}
set seen_nets [dict create]
set seen_insts [dict create]
for { set depth 0 } { $depth <= $search_depth && [llength $front] > 0 } { incr depth } {
  set next {}
  foreach entry $front {
    lassign $entry net x y
    if { [dict exists $seen_nets [$net getId]] } {
      continue
    }
    dict set seen_nets [$net getId] 1
    set iterms [$net getITerms]
    if { [llength $iterms] > $fanout_limit } {
      continue
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [dict exists $seen_insts [$inst getId]] } {
        continue
      }
      dict set seen_insts [$inst getId] 1
      if { [is_register $inst] } {
        dict set owner [$inst getName] [list $x $y]
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" } {
          lappend next [list $other_net $x $y]
        }
      }
    }
  }
  set front $next
}

# Targets
# A register no port reaches goes under the middle of its module's pins.
set die [$block getDieArea]
set die_middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set targets {}
set unowned 0
dict for { module insts } $registers {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst $insts {
    if { [dict exists $owner [$inst getName]] } {
      lassign [dict get $owner [$inst getName]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 992 "port registers: no port reaches a register of $module"
  }
  foreach inst $insts {
    if { [dict exists $owner [$inst getName]] } {
      lassign [dict get $owner [$inst getName]] x y
    } else {
      set x [expr { $sum_x / $count }]
      set y [expr { $sum_y / $count }]
      incr unowned
    }
    lappend targets [list $x $y $inst]
  }
}

# Free sites by row
# Rows are cut around the macros, so only fixed cells (taps) are marked.
set rows {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set sites [expr { ([$box xMax] - [$box xMin]) / $site_width }]
  lappend rows [list [$box yMin] [$box xMin] $sites [$row getOrient]]
}
set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [lindex $row 0] $row
}
set used [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $rows_at [$box yMin]] } {
    continue
  }
  foreach row [dict get $rows_at [$box yMin]] {
    lassign $row row_y row_x sites
    set first [expr { max(0, ([$box xMin] - $row_x) / $site_width) }]
    set last [expr { min($sites - 1, ([$box xMax] - $row_x - 1) / $site_width) }]
    for { set site $first } { $site <= $last } { incr site } {
      dict set used "$row_y,$row_x,$site" 1
    }
  }
}

proc span_free { used key_prefix first width sites } {
  if { $first < 0 || $first + $width > $sites } {
    return 0
  }
  for { set site $first } { $site < $first + $width } { incr site } {
    if { [dict exists $used "$key_prefix,$site"] } {
      return 0
    }
  }
  return 1
}

# PLACE
# Registers in order along the edge, each at the free span nearest its
# target, searching rows inward from the edge until one lies within reach.
set reach [expr { int($reach_um * $dbu) }]
set placed 0
set worst 0
set north_rows [lsort -integer -decreasing -index 0 $rows]
set south_rows [lsort -integer -increasing -index 0 $rows]
foreach target [lsort -real -index 0 $targets] {
  lassign $target x y inst
  set width [expr { ([[$inst getMaster] getWidth] + $site_width - 1) / $site_width }]
  set order [expr { $y > $die_middle ? $north_rows : $south_rows }]
  set best ""
  foreach row $order {
    lassign $row row_y row_x sites orient
    set centre [expr { int(($x - $row_x) / $site_width) - $width / 2 }]
    set found ""
    for { set step 0 } { $step * $site_width <= $reach } { incr step } {
      foreach first [list [expr { $centre - $step }] [expr { $centre + $step }]] {
        if { [span_free $used "$row_y,$row_x" $first $width $sites] } {
          set found $first
          break
        }
      }
      if { $found ne "" } {
        break
      }
    }
    if { $found ne "" } {
      set best [list $row_y $row_x $found $orient]
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 993 "port registers: no free row within reach of [$inst getName]"
  }
  lassign $best row_y row_x first orient
  for { set site $first } { $site < $first + $width } { incr site } {
    dict set used "$row_y,$row_x,$site" 1
  }
  set place_x [expr { $row_x + $first * $site_width }]
  $inst setOrient $orient
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus FIRM
  set worst [expr { max($worst, abs($y - $row_y)) }]
  incr placed
}
set ::rbt_port_registers [lmap target $targets { [lindex $target 2] getName }]
utl::info FLW 994 [format "port registers: %d placed at their edges (%d under their module's middle), at most %.1f um from the pin row" \
  $placed $unowned [expr { $worst / double($dbu) }]]
