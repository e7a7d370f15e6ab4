# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RBT_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

# Cells are on rows only after detailed placement, and the grid can be traced
# only before global placement or after legalization.
set stage [expr { [info exists ::env(RBT_CHECK_STAGE)] ? $::env(RBT_CHECK_STAGE) : {global} }]
if { $stage ni {floorplan global legal} } {
  error "check: unknown stage $stage"
}

proc judge { ok label detail } {
  global failures
  puts "[expr { $ok ? {PASS} : {FAIL} }] $label: $detail"
  if { !$ok } {
    incr failures
  }
}

# CONSTRAINTS
# Scan inputs stay open until the chains are stitched after global placement.
if { $stage ne "floorplan" } {
  # The committed SDC is read afresh, since the flow's own copies keep only what matched.
  with_output_to_variable sdc_log { read_sdc $::env(RBT_SDC) }
  puts $sdc_log
  set unmatched [regexp -all -line -inline {^.*(?:not found|matches nothing|no match).*$} $sdc_log]
  judge [expr { [llength $unmatched] == 0 }] constraints:matched \
    "[llength $unmatched] names match nothing [lrange $unmatched 0 4]"

  with_output_to_variable setup_log { check_setup -verbose }
  puts $setup_log
  set setup_lines [regexp -all -line -inline {^\S.*$} $setup_log]
  judge [expr { [llength $setup_lines] == 0 }] constraints:check_setup \
    "[llength $setup_lines] findings [lrange $setup_lines 0 4]"
}

# MACROS
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if { ![$macro isFixed] } {
    lappend illegal "[$macro getName] not fixed"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$macro getName] outside the core"
  } elseif { $x % $grid || $y % $grid } {
    lappend illegal "[$macro getName] off the manufacturing grid"
  }
  foreach other $macros {
    if { [$other getId] <= [$macro getId] } {
      continue
    }
    set second [$other getBBox]
    if { [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
      && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax] } {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
judge [expr { [llength $illegal] == 0 }] macros:legal \
  "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# PLACEMENT
if { $stage eq "legal" } {
  set result [catch { check_placement -verbose } message]
  judge [expr { $result == 0 }] placement:legal [expr { $result ? $message : "check_placement is clean" }]
}

# SUPPLIES
# Resizer buffers join the supply nets only by the block's global connection
# rules, which the flow applies at the end. A pin that no rule reaches stays open.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr { [llength $open_supplies] == 0 }] supplies:connected \
  "[llength $open_supplies] supply pins off their net [lrange $open_supplies 0 4]"

if { $stage ne "global" } {
  foreach net_name {VDD VSS} {
    set result [catch { check_power_grid -net $net_name } message]
    judge [expr { $result == 0 && $message != 0 }] supplies:grid_$net_name \
      [expr { $result ? $message : "check_power_grid returned $message" }]
  }
}

puts "check $::env(DESIGN_NAME) at $stage: $failures failed"
if { $failures } {
  exit 1
}
