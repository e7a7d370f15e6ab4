# TILE INSTANCES
# The tile is a hardened macro, so its instances leave synthesis without
# parameters, which the netlist readers downstream reject on a cell.
set names {}
set dump [tee -q -s result.string dump t:rbt_tile]
foreach { line name } [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:rbt_tile
}
