# Extra VSS straps on M8 over the TX region. The region is a band 34 um
# tall along the south edge; its VSS comes in laterally on the M8 straps
# from the south row's VSS bumps (x = 75, 175, 275 um) and from above on
# the M9 straps joined across its north edge (flow/vss_bridge.tcl). The
# west end, with the framer and both frame buffers and no VSS bump over it,
# still dropped 3.5% of VSS with the joins alone. Between each pair of the
# region's M8 straps (VSS, then VDD_TX 1.6 um above it) two more VSS straps
# of the same width run the region's length, 1.2 um above the pair's
# VDD_TX strap and 1.3 um apart, so that three VSS straps stand in each
# 12.5 um pitch. Each is joined down to every VSS M7 strap and up to every
# VSS M9 strap that it crosses, with the via arrays that the grid already
# uses at those crossings. M8 carries power only and signals stop at M7, so
# nothing here meets a signal wire. Straps already present are not added
# again.
source $::env(TXE_FLOW)/plan.tcl

proc txe_vss_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# The via of the grid between two layers on a net, from an existing array
proc txe_grid_via {net bottom top} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
  }
  error "vss_straps: VSS has no $bottom-$top via to copy"
}

proc txe_add_vss_straps {} {
  set block [txe_block]
  set tech [[ord::get_db] getTech]
  set m8 [$tech findLayer M8]
  set vss [$block findNet VSS]
  set vdd_tx [$block findNet VDD_TX]
  set region [lindex [[$block findRegion TX] getBoundaries] 0]
  set width [txe_dbu 1.6]
  set offsets [list [txe_dbu 6.0] [txe_dbu 8.9]]
  set v7 [txe_grid_via $vss M7 M8]
  set v8 [txe_grid_via $vss M8 M9]
  set spacing [txe_dbu 1.0]

  # every M8 shape, to keep the new straps 1 um from all of them
  set m8_shapes {}
  foreach net [list $vss $vdd_tx [$block findNet VDD]] {
    foreach box [txe_vss_boxes $net M8] {
      lappend m8_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # the region's own VSS M8 straps: long boxes inside the region
  set swire [lindex [$vss getSWires] 0]
  set added 0
  set cuts 0
  foreach box [txe_vss_boxes $vss M8] {
    if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax] ||
        [$box yMin] < [$region yMin] || [$box yMax] > [$region yMax] ||
        [$box xMax] - [$box xMin] < [txe_dbu 100]} {
      continue
    }
    foreach offset $offsets {
      set y_low [expr {[$box yMin] + $offset}]
      set y_high [expr {$y_low + $width}]
      set x_low [$box xMin]
      set x_high [$box xMax]
      if {$y_high > [$region yMax]} {
        continue
      }
      set clear 1
      foreach shape $m8_shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 < $x_high + $spacing && $sx1 > $x_low - $spacing &&
            $sy0 < $y_high + $spacing && $sy1 > $y_low - $spacing} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $swire $m8 $x_low $y_low $x_high $y_high STRIPE
      lappend m8_shapes [list $x_low $y_low $x_high $y_high]
      incr added
      set y_mid [expr {($y_low + $y_high) / 2}]
      # joins to the VSS straps that cross it: M7 below, M9 above
      foreach {layer via} [list M7 $v7 M9 $v8] {
        foreach strap [txe_vss_boxes $vss $layer] {
          if {[$strap yMin] > $y_low || [$strap yMax] < $y_high} {
            continue
          }
          set x_mid [expr {([$strap xMin] + [$strap xMax]) / 2}]
          if {$x_mid < $x_low || $x_mid > $x_high || [$strap xMax] - [$strap xMin] > [txe_dbu 2.0]} {
            continue
          }
          odb::dbSBox_create $swire $via $x_mid $y_mid STRIPE
          incr cuts
        }
      }
    }
  }
  utl::report "VSS straps: $added M8 straps added over the TX region, with $cuts via arrays"
  return $added
}

# Extra VSS straps on M9 over the TX region and up to the middle bump row.
# The region's VSS also comes down the M9 straps from the VSS bumps of the
# row at y = 70 um; with the M8 straps above, the west end still dropped
# 2.6% (a trial on route6's database). In each 12.5 um pitch two more VSS
# straps of the grid's width run north-south beside the pitch's own pair,
# from the region's floor to the top of that row's pads (y = 78 um), so
# that more straps lie under each VSS pad and each carries its share down
# into the region. Each is joined to every VSS M8 strap that it crosses.
proc txe_add_vss_m9_straps {} {
  set block [txe_block]
  set tech [[ord::get_db] getTech]
  set m9 [$tech findLayer M9]
  set vss [$block findNet VSS]
  set region [lindex [[$block findRegion TX] getBoundaries] 0]
  set width [txe_dbu 1.6]
  set offsets [list [txe_dbu 6.4] [txe_dbu 9.3]]
  set v8 [txe_grid_via $vss M8 M9]
  set spacing [txe_dbu 1.0]
  # top of the pads of the bump row above the region: y = 20 + 50 + 16 / 2 um
  set y_top [txe_dbu 78.0]

  set m9_shapes {}
  foreach net [list $vss [$block findNet VDD_TX] [$block findNet VDD]] {
    foreach box [txe_vss_boxes $net M9] {
      lappend m9_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set m8_straps [txe_vss_boxes $vss M8]

  set swire [lindex [$vss getSWires] 0]
  set added 0
  set cuts 0
  foreach box [txe_vss_boxes $vss M9] {
    # the region's own VSS M9 straps
    if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax] ||
        [$box yMin] > [$region yMin] + [txe_dbu 1.0] || [$box yMax] > [$region yMax] + [txe_dbu 0.1]} {
      continue
    }
    foreach offset $offsets {
      set x_low [expr {[$box xMin] + $offset}]
      set x_high [expr {$x_low + $width}]
      set y_low [$box yMin]
      set y_high $y_top
      if {$x_high > [$region xMax]} {
        continue
      }
      set clear 1
      foreach shape $m9_shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 < $x_high + $spacing && $sx1 > $x_low - $spacing &&
            $sy0 < $y_high + $spacing && $sy1 > $y_low - $spacing} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $swire $m9 $x_low $y_low $x_high $y_high STRIPE
      lappend m9_shapes [list $x_low $y_low $x_high $y_high]
      incr added
      set x_mid [expr {($x_low + $x_high) / 2}]
      foreach strap $m8_straps {
        set y_mid [expr {([$strap yMin] + [$strap yMax]) / 2}]
        if {[$strap xMin] > $x_low || [$strap xMax] < $x_high ||
            $y_mid < $y_low || $y_mid > $y_high ||
            [$strap yMax] - [$strap yMin] != $width} {
          continue
        }
        odb::dbSBox_create $swire $v8 $x_mid $y_mid STRIPE
        incr cuts
      }
    }
  }
  utl::report "VSS straps: $added M9 straps added over the TX region, with $cuts via arrays"
  return $added
}

txe_add_vss_straps
txe_add_vss_m9_straps
