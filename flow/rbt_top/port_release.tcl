# PORT STAGES RELEASED
# The port stages were held at their edges for global placement only. Held
# through resizing, their upsized cells overlapped and detailed placement
# failed (DPL-0033, 128 overlaps).
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [regexp {^u_(ray|tmax|fill|leaf|miss)_port/} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 998 "port registers: $released port stage cells released after global placement"
