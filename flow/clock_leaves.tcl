# Leaf drivers beside their registers, on the routed database in the ECO
# stage's first round. The tree builder and the repair's wire repeaters put
# some leaf drivers over a bank, and legalisation pushed them into the next
# channel, up to 80 um from their registers, so the registers' clock pins
# saw up to 205 ps of slew at TT against the 60 ps bar (run iso2). A driver
# whose registers' centre lies farther than txe_leaf_distance_um is moved
# onto the register nearest that centre; the round's legalisation places it
# and its nets are routed again.
set ::txe_leaf_distance_um 12.0

proc txe_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lappend sinks [$iterm getInst]
  }
  return $sinks
}

proc txe_move_leaf_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "ICG*" $master]} {
      continue
    }
    if {[string match "spare_*" [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set output [expr {[string match "ICG*" $master] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [txe_leaf_sinks $net]
    if {[llength $sinks] == 0} {
      continue
    }

    # centre of the registers against the driver's centre
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {(abs($x - ([$box xMin] + $width / 2.0)) + abs($y - ([$box yMin] + $height / 2.0))) / $dbu}]
    if {$distance <= $::txe_leaf_distance_um} {
      continue
    }

    # onto the register nearest that centre, where a row is sure to be
    set nearest ""
    set best 0
    foreach sink $sinks {
      set sink_box [$sink getBBox]
      set gap [expr {abs([$sink_box xMin] - $x) + abs([$sink_box yMin] - $y)}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $sink
        set best $gap
      }
    }
    set target [$nearest getBBox]
    $inst setLocation [$target xMin] [$target yMin]
    utl::report [format "clock leaves: %s moved %.1f um to its %d registers" [$inst getName] $distance [llength $sinks]]
    incr moved
  }
  return $moved
}
