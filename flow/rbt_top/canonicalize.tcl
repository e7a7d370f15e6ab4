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

# REGISTERS
# For RBT_KEEP_REGISTERS, arrays become flops here, one word a row, with no
# widening and no read register taken in, so each flop keeps the name of
# its RTL word. keep then holds every flop apart until it is mapped
# (synth.tcl).
if { [env_var_equals RBT_KEEP_REGISTERS 1] } {
  memory -nowiden -nordff

  # A flop that loads a constant 1 is unknown for one cycle, so it stays a
  # register as in the RTL, and only flops that hold 0 become constants. The
  # zero start is dropped again before mapping.
  setundef -zero -init

  setattr -set keep 1 t:\$dff
}
