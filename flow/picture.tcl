# Layout picture, step one (openroad; TXE_ODB names the database, TXE_BOXES
# the output): the die, the TX region, macros, pins and every placed cell,
# classed by the net on its power pin (VDD_TX: tx, VDD: aon), clock gates
# apart (gate), as boxes in
# database units for flow/picture.py. A cell whose power pin is on neither
# rail stops the script.
if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  puts stderr "picture: cannot run: set TXE_ODB to a readable database"
  exit 1
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
set out [open $::env(TXE_BOXES) w]

proc box_line {class box} {
  return "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line region [lindex [[$block findRegion TX] getBoundaries] 0]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match "ICG*" [$master getName]]} {
    set class gate
  } else {
    set rails {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
        lappend rails [[$iterm getNet] getName]
      }
    }
    if {$rails eq "VDD_TX"} {
      set class tx
    } elseif {$rails eq "VDD"} {
      set class aon
    } else {
      puts stderr "picture: [$inst getName] has power pins on {$rails}, not on one rail"
      exit 1
    }
  }
  puts $out [box_line $class [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out
