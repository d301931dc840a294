# Writes the [power] feed points of signoff/txe.toml from the grid of a
# database (openroad; TXE_ODB names it). Bumps stand at a 50 um pitch for
# each rail: VDD and VDD_TX on one lattice, VDD_TX where it lies over the TX
# region, and VSS on a lattice offset by half a pitch both ways. Each bump
# feeds its net's M9 straps under a 16 um pad, at three points a strap.
set pitch 50.0
set pad 16.0

if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  puts stderr "power_sources: cannot run: set TXE_ODB to a readable database"
  exit 1
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set region [lindex [[$block findRegion TX] getBoundaries] 0]
set tx_right [ord::dbu_to_microns [$region xMax]]
set tx_top [ord::dbu_to_microns [$region yMax]]

# M9 strap centres of each supply net
foreach name {VDD VDD_TX VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        lappend straps($name) [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

proc feed {name x y} {
  global straps pad sources
  foreach strap $straps($name) {
    lassign $strap strap_x low high
    if {abs($strap_x - $x) > $pad / 2} {
      continue
    }
    foreach dy [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
      set point_y [expr {$y + $dy}]
      if {$point_y > $low && $point_y < $high} {
        lappend sources($name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}

foreach name {VDD VDD_TX VSS} {
  set sources($name) {}
}
for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
  for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    feed [expr {$x < $tx_right && $y < $tx_top ? "VDD_TX" : "VDD"}] $x $y
  }
}
for {set x $pitch} {$x < $width} {set x [expr {$x + $pitch}]} {
  for {set y $pitch} {$y < $height} {set y [expr {$y + $pitch}]} {
    feed VSS $x $y
  }
}

foreach name {VDD VDD_TX VSS} {
  if {[llength $sources($name)] == 0} {
    puts stderr "power_sources: no feed point found for $name"
    exit 1
  }
  puts "sources.$name = \[\n  [join $sources($name) ",\n  "],\n\]"
}
