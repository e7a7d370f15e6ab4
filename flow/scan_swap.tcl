# SCAN FLOP SWAP
# ASAP7's scan_replace fails on these cells, so each DFFHQN is rebuilt as the
# SDFH of the same drive and flavour, keeping its name and its D, CLK and QN
# nets. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 901 "scan: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set excluded [expr { [info exists ::env(RBT_SCAN_EXCLUDE)] ? $::env(RBT_SCAN_EXCLUDE) : {} }]
proc excluded_from_scan { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  set name [$inst getName]
  if { [excluded_from_scan $name $excluded] } {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 902 "scan: no SDFHx${drive}_ASAP7_75t_$flavour for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST PINS
# Synthesis tied every ICG's SE low. Shift must open the gates, so SE takes scan_en.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}

# Tie cells left without a load after the SE pins moved.
set ties 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr ties
  }
}

# Every other flop must be listed in RBT_SCAN_EXCLUDE, since no chain can reach it.
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(DFF|DHL|DLL)} [$master getName]] && [$inst getName] ni $kept } {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
if { [llength $unscanned] } {
  utl::error FLW 903 "scan: [llength $unscanned] flops can't be swapped: [lrange $unscanned 0 9]"
}

utl::info FLW 904 "scan: $swapped flops swapped, [llength $kept] kept off the chains,\
  $gates clock gates on scan_en, $ties tie cells removed"
