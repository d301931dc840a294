# Writes the [power] feed points of signoff/txe.toml from the grid of a
# database (openroad; TXE_ODB names it). Bumps stand on the plan's 50 um
# grid with the plan's rail for each site: VDD_TX only over the TX region.
# Each bump feeds its net's M9 straps under a 16 um pad, at three points a
# strap.
set pitch 50.0
set x0 25.0
set y0 20.0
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
# The plan's bump map (Floorplan, Power grid and bumps): sites at
# x = 25 + 50i and y = 20 + 50j. On the bottom row the sites over the TX
# region alternate VDD_TX and VSS, VDD_TX first, and the three beyond it
# alternate VDD and VSS, VDD first; the two upper rows are a checkerboard
# of VDD and VSS.
for {set j 0} {$j < 3} {incr j} {
  set y [expr {$y0 + $j * $pitch}]
  set first_vdd -1
  for {set i 0} {$i < 10} {incr i} {
    set x [expr {$x0 + $i * $pitch}]
    if {$j == 0 && $x < $tx_right} {
      set name [expr {$i % 2 == 0 ? "VDD_TX" : "VSS"}]
    } elseif {$j == 0} {
      if {$first_vdd < 0} {
        set first_vdd $i
      }
      set name [expr {($i - $first_vdd) % 2 == 0 ? "VDD" : "VSS"}]
    } else {
      set name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    }
    feed $name $x $y
  }
}

foreach name {VDD VDD_TX VSS} {
  if {[llength $sources($name)] == 0} {
    puts stderr "power_sources: no feed point found for $name"
    exit 1
  }
  puts "sources.$name = \[\n  [join $sources($name) ",\n  "],\n\]"
}
