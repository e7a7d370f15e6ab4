# PORT REGISTERS
# The skid buffers' registers on the pin side are placed in the rows along
# their ports' edge, under the pins they serve, and held there through
# global placement. Left to the placer, the miss and tmax ports' registers were drawn
# hundreds of um towards their logic, and the port paths took that wire inside
# their budgets (runs/rbt_top_fifth_run.rst). port_release.tcl frees them
# after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set modules { u_ray_port u_tmax_port u_fill_port u_leaf_port u_miss_port }
# An input stage's output registers sit in a loop with its consumer's ready
# inside the core, so only its spare entry and its ready stay at the edge.
# Held there too, the tmax stage's valid missed by 436.6 ps through the
# scheduler and back (runs/rbt_top_sixth_run.rst).
set output_modules { u_leaf_port u_miss_port }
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
  if { $module in $output_modules
       || ($module in $modules && [regexp {/(spare_|in_ready)} [$inst getName]]) } {
    dict lappend registers $module $inst
  }
}
if { [dict size $registers] != [llength $modules] } {
  utl::error FLW 991 "port registers: registers found in [dict keys $registers], expected $modules"
}

# Ports by pin position
# Each register belongs to the port that reaches it through the fewest
# combinational cells, searched from all ports at once. Nets with more than
# a few pins (enables, selects) are not followed, and a port claims only the
# registers of its own interface's stage.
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
  set stage u_[lindex [split [$port getName] _] 0]_port
  if { $stage ni $modules } {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  lappend front [list [$port getNet] [$box xCenter] [$box yCenter] $stage]
}
set seen_nets [dict create]
set seen_insts [dict create]
for { set depth 0 } { $depth <= $search_depth && [llength $front] > 0 } { incr depth } {
  set next {}
  foreach entry $front {
    lassign $entry net x y stage
    if { [dict exists $seen_nets "$stage [$net getId]"] } {
      continue
    }
    dict set seen_nets "$stage [$net getId]" 1
    set iterms [$net getITerms]
    if { [llength $iterms] > $fanout_limit } {
      continue
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [dict exists $seen_insts "$stage [$inst getId]"] } {
        continue
      }
      dict set seen_insts "$stage [$inst getId]" 1
      if { [is_register $inst] } {
        if { [lindex [split [$inst getName] /] 0] eq $stage && ![dict exists $owner [$inst getName]] } {
          dict set owner [$inst getName] [list $x $y]
        }
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" } {
          lappend next [list $other_net $x $y $stage]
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

proc take_span { inst x rows reach } {
  upvar 1 used used site_width site_width
  set width [expr { ([[$inst getMaster] getWidth] + $site_width - 1) / $site_width }]
  foreach row $rows {
    lassign $row row_y row_x sites orient
    set centre [expr { int(($x - $row_x) / $site_width) - $width / 2 }]
    for { set step 0 } { $step * $site_width <= $reach } { incr step } {
      foreach first [list [expr { $centre - $step }] [expr { $centre + $step }]] {
        if { [span_free $used "$row_y,$row_x" $first $width $sites] } {
          for { set site $first } { $site < $first + $width } { incr site } {
            dict set used "$row_y,$row_x,$site" 1
          }
          $inst setOrient $orient
          $inst setLocation [expr { $row_x + $first * $site_width }] $row_y
          $inst setPlacementStatus FIRM
          return $row_y
        }
      }
    }
  }
  return ""
}

set placed 0
set worst 0
set north_rows [lsort -integer -decreasing -index 0 $rows]
set south_rows [lsort -integer -increasing -index 0 $rows]
foreach target [lsort -real -index 0 $targets] {
  lassign $target x y inst
  set row_y [take_span $inst $x [expr { $y > $die_middle ? $north_rows : $south_rows }] $reach]
  if { $row_y eq "" } {
    utl::error FLW 993 "port registers: no free row within reach of [$inst getName]"
  }
  set worst [expr { max($worst, abs($y - $row_y)) }]
  incr placed
}

# PORT LOGIC
# The output stages' own gates (data muxes, enables, ready and valid logic) go
# beside the registers they serve, so that the long wires lie on the data
# coming from inside the core, which has a whole cycle. Held only at their
# registers, the leaf port's data muxes were drawn 250 um inside, and each
# register's hold loop missed by 245 ps (runs/rbt_top_sixth_run.rst). A gate
# goes to the middle of its placed neighbours in its own stage, over nets of
# a few pins, in passes, so that gates behind other gates follow them. A
# neighbour in another stage once drew a leaf gate to mid-height.
set logic {}
foreach inst [$block getInsts] {
  set module [lindex [split [$inst getName] /] 0]
  if { $module in $output_modules && ![is_register $inst] && ![[$inst getMaster] isBlock] && ![$inst isFixed] } {
    lappend logic $inst
  }
}
set rows_by_y [lsort -integer -index 0 $rows]
set gates 0
for { set pass 0 } { $pass < 4 && [llength $logic] > 0 } { incr pass } {
  set waiting {}
  set ready {}
  foreach inst $logic {
    set sum_x 0
    set sum_y 0
    set count 0
    set stage [lindex [split [$inst getName] /] 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [$neighbour getPlacementStatus] eq "FIRM"
             && [lindex [split [$neighbour getName] /] 0] eq $stage } {
          lassign [$neighbour getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
    }
    if { $count == 0 } {
      lappend waiting $inst
    } else {
      lappend ready [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $inst]
    }
  }
  foreach entry $ready {
    lassign $entry x y inst
    set near [lmap entry [lsort -integer -index 1 [lmap row $rows_by_y { list $row [expr { abs([lindex $row 0] - $y) }] }]] {
      lindex $entry 0
    }]
    # Wider searches where the rows near the target are full or cut by a macro
    if { [take_span $inst $x [lrange $near 0 199] $reach] eq ""
         && [take_span $inst $x [lrange $near 0 999] [expr { 10 * $reach }]] eq "" } {
      utl::error FLW 997 "port registers: no free row near [$inst getName]"
    }
    incr gates
  }
  set logic $waiting
}
utl::info FLW 994 [format "port registers: %d placed at their edges (%d under their module's middle), at most %.1f um from the pin row;\
  %d of their gates beside them, %d left to the placer" \
  $placed $unowned [expr { $worst / double($dbu) }] $gates [llength $logic]]
