# CLOCK BUFFER PLACES
# The tree builder puts each of its buffers at a branch point of its H-tree,
# and the legalizer moves it to the nearest free site. Where the branch point
# falls on an SRAM, that site can lie far from the buffer's loads: in the
# tenth run the root buffer of band 4's register tree stood at x = 112 um,
# under bank 2 of the node buffer and 31 um west of its loads' centroid, and
# its net's wire delay reached 121 ps at SS on global-route parasitics, where
# no other clock net of the tree exceeded 35 ps. Its late registers, in the
# treelet manager, ended setup at -48.7 ps and hold at -43.3 ps there
# (runs/rbt_top_tenth_run.rst).
#
# Each buffer that the tree builder made (clkbuf_*, or those that pattern
# matches), with at least two loads,
# is judged by the wire to its farthest load. The point that makes that
# shortest is the centre of its loads' box turned by 45 degrees (x + y and
# x - y). A buffer whose farthest load lies more than RBT_CLOCK_RECENTRE_UM
# further than from that point goes there; a point inside a macro or its
# 4 um halo moves out to the nearest edge of that box. The legalizer then
# places it. rbt_clock_recentre returns the number of buffers moved; with
# report_only 1 it moves none and only lists them.
proc rbt_clock_recentre { limit_um { pattern clkbuf_* } { report_only 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { 4.0 * $dbu }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y]
      }
    }
    if { [llength $loads] < 2 } {
      continue
    }
    set u0 1e18
    set u1 -1e18
    set v0 1e18
    set v1 -1e18
    foreach load $loads {
      lassign $load x y
      set u0 [expr { min($u0, $x + $y) }]
      set u1 [expr { max($u1, $x + $y) }]
      set v0 [expr { min($v0, $x - $y) }]
      set v1 [expr { max($v1, $x - $y) }]
    }
    set x [expr { ($u0 + $u1 + $v0 + $v1) / 4.0 }]
    set y [expr { ($u0 + $u1 - $v0 - $v1) / 4.0 }]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set best {}
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
          set d [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
          if { $best eq "" || $d < [lindex $best 0] } {
            set best [list $d {*}$point]
          }
        }
        lassign $best d x y
      }
    }
    set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
    lassign [$output getAvgXY] found now_x now_y
    set far_now 0
    set far_new 0
    foreach load $loads {
      lassign $load load_x load_y
      set far_now [expr { max($far_now, abs($load_x - $now_x) + abs($load_y - $now_y)) }]
      set far_new [expr { max($far_new, abs($load_x - $x) + abs($load_y - $y)) }]
    }
    set gain [expr { ($far_now - $far_new) / double($dbu) }]
    if { $gain <= $limit_um } {
      continue
    }
    incr moved
    utl::info FLW 977 [format "clock buffers: %s, farthest of %d loads %.1f um, %.1f um from (%.1f, %.1f) um%s" \
      [$inst getName] [llength $loads] [expr { $far_now / double($dbu) }] [expr { $far_new / double($dbu) }] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [expr { $report_only ? "" : ", moved there" }]]
    if { !$report_only } {
      set master [$inst getMaster]
      $inst setLocation [expr { int($x) - [$master getWidth] / 2 }] [expr { int($y) - [$master getHeight] / 2 }]
    }
  }
  return $moved
}
