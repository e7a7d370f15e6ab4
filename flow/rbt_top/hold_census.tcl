# HOLD CENSUS
# Counts the endpoints that miss hold (or setup, with delay max), by the kind of cell they end on (an
# SRAM, a tile, a register, an output port) and by the kind that launches
# them, so that the log says where hold repair will put its buffers.
proc rbt_hold_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  set master [[[$pin instance] liberty_cell] name]
  if { [string match fakeram* $master] } {
    return sram
  }
  if { $master eq "rbt_tile" } {
    return tile
  }
  if { [string match ICG* $master] } {
    return "clock gate"
  }
  return register
}

proc rbt_hold_census { label { slack_max 0 } { delay min } } {
  set counts [dict create]
  set worst [dict create]
  set paths [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set key "[rbt_hold_kind $start_pin] -> [rbt_hold_kind $end_pin]"
    dict incr counts $key
    set slack [get_property $path slack]
    if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
      dict set worst $key $slack
    }
  }
  utl::info FLW 990 "$delay census $label: [llength $paths] endpoints below $slack_max ps"
  dict for { key count } $counts {
    utl::info FLW 991 [format "%s census %s: %-26s %6d endpoints, worst %.1f ps" \
      $delay $label $key $count [dict get $worst $key]]
  }
}
