# TILE ABSTRACT
# write_tile_lef writes the tile's abstract for the top: the outline, every
# pin as placed, and every layer that the tile routes on (M1 to M6 and their
# vias) blocked over the whole outline. The M6 straps are the supply pins
# that the top's grid lands on.
proc write_tile_lef { block path note } {
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set lef [open $path w]
  puts $lef "# $note"
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO rbt_tile"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN rbt_tile 0 0 ;"
  puts $lef "  SIZE [tile_lef_um [$die dx] $dbu] BY [tile_lef_um [$die dy] $dbu] ;"
  puts $lef "  SYMMETRY X Y ;"
  foreach port [$block getBTerms] {
    set use [$port getSigType]
    set direction [expr { $use eq "SIGNAL" ? [string toupper [$port getIoType]] : "INOUT" }]
    puts $lef "  PIN [$port getName]"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    foreach pin [$port getBPins] {
      puts $lef "    PORT"
      foreach box [$pin getBoxes] {
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef "        [tile_lef_rect $box $dbu]"
      }
      puts $lef "    END"
    }
    puts $lef "  END [$port getName]"
  }
  puts $lef "  OBS"
  foreach layer { M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 } {
    puts $lef "    LAYER $layer ;"
    puts $lef "      [tile_lef_rect $die $dbu]"
  }
  puts $lef "  END"
  puts $lef "END rbt_tile\n\nEND LIBRARY"
  close $lef
}

proc tile_lef_um { value dbu } {
  return [format %.3f [expr { $value / $dbu }]]
}

proc tile_lef_rect { box dbu } {
  return "RECT [tile_lef_um [$box xMin] $dbu] [tile_lef_um [$box yMin] $dbu]\
    [tile_lef_um [$box xMax] $dbu] [tile_lef_um [$box yMax] $dbu] ;"
}
