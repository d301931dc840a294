# Clock trunks built ahead of the tree builder. The sinks of a branch are
# cut in halves across the wider side of their box until each part is at
# most txe_tap_um wide and high and has at most txe_tap_sinks sinks. Each
# part gets a tap buffer at its centre; the parts above the taps are joined
# by trunk buffers, two cuts to a buffer, and long wires get repeaters. The
# tree builder then builds only the local trees below the taps
# (clock_tree_synthesis -clk_nets), so that no net of its own spans several
# channels of the bank row.
source $::env(TXE_FLOW)/plan.tcl

set ::txe_tap_sinks 250
set ::txe_tap_um 50.0
# Clock buffers are SLVT: with LVT ones clk_core's insertion was 381.7 ps at
# SS on clean12's routed tree, against the plan's 300 ps (runs/clocks12.rst);
# the clock cells are about 1% of the design's cells
set ::txe_trunk_master BUFx16f_ASAP7_75t_SL
set ::txe_tap_master BUFx12_ASAP7_75t_SL
# A trunk wire longer than this gets repeaters
set ::txe_trunk_span_um 90.0

proc txe_clock_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Sinks as {iterm x y}, x and y in dbu
proc txe_clock_points {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Two halves of the sinks, cut at the middle of the wider side of their
# box; an empty half is left out
proc txe_clock_halves {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $low_x}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low_y}]
  if {$width >= $height} {
    set axis 1
    set cut [expr {$low_x + $width / 2}]
  } else {
    set axis 2
    set cut [expr {$low_y + $height / 2}]
  }
  set lower {}
  set upper {}
  foreach sink $sinks {
    if {[lindex $sink $axis] <= $cut} {
      lappend lower $sink
    } else {
      lappend upper $sink
    }
  }
  return [lmap half [list $lower $upper] {
    if {[llength $half] == 0} {
      continue
    }
    set half
  }]
}

# 1 when the sinks make one tap
proc txe_clock_is_tap {sinks} {
  if {[llength $sinks] > $::txe_tap_sinks} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set size [txe_dbu $::txe_tap_um]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $size &&
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $size}]
}

# A place for a clock buffer near x y (dbu, centre): out of the macros and
# their halo, and inside the TX region for the gated branch, above it for
# the rest
proc txe_clock_place {x y in_tx} {
  set block [txe_block]
  if {![info exists ::txe_clock_macro_boxes]} {
    set halo [txe_dbu [expr {$::txe_macro_halo_um + 0.5}]]
    set ::txe_clock_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::txe_clock_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  set region [lindex [[$block findRegion TX] getBoundaries] 0]
  set row [txe_dbu 0.27]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] + 4 * $row}]
  set core_right [expr {[$core xMax] - 4 * $row}]
  set core_bottom [expr {[$core yMin] + 4 * $row}]
  set core_top [expr {[$core yMax] - 4 * $row}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set x [expr {min(max($x, $core_left), $core_right)}]
    set y [expr {min(max($y, $core_bottom), $core_top)}]
    if {$in_tx} {
      set x [expr {min(max($x, [$region xMin] + 4 * $row), [$region xMax] - 4 * $row)}]
      set y [expr {min(max($y, [$region yMin] + 4 * $row), [$region yMax] - 4 * $row)}]
    } elseif {$x < [$region xMax] && $y < [$region yMax] + ($::txe_domain_gap_rows + 1) * $row} {
      set y [expr {[$region yMax] + ($::txe_domain_gap_rows + 2) * $row}]
    }
    foreach box $::txe_clock_macro_boxes {
      lassign $box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        continue
      }
      set moves {}
      foreach {distance to_x to_y} [list [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
                                         [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top] {
        if {$to_x >= $core_left && $to_x <= $core_right && $to_y >= $core_bottom && $to_y <= $core_top} {
          lappend moves [list $distance $to_x $to_y]
        }
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc txe_clock_buffer {name master x y input_net in_tx} {
  set block [txe_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [txe_clock_place $x $y $in_tx] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_${name}"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $net
  return [list $cell $net]
}

# Buffers from x0 y0 toward x1 y1, so that no wire is longer than the span;
# returns the net that reaches x1 y1
proc txe_clock_repeaters {net x0 y0 x1 y1 prefix in_tx} {
  set span [txe_dbu $::txe_trunk_span_um]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    # along the vertical leg first, then the horizontal one
    set run [expr {$length * $index / ($count + 1)}]
    set vertical [expr {abs($y1 - $y0)}]
    if {$run <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]
    } else {
      set y $y1
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($run - $vertical)}]
    }
    lassign [txe_clock_buffer "${prefix}_r$index" $::txe_trunk_master $x $y $net $in_tx] cell net
  }
  return $net
}

# The parts below one trunk node: two cuts, each half that is not a tap
# cut once more
proc txe_clock_parts {sinks} {
  set parts {}
  foreach half [txe_clock_halves $sinks] {
    if {[txe_clock_is_tap $half]} {
      lappend parts $half
    } else {
      lappend parts {*}[txe_clock_halves $half]
    }
  }
  return $parts
}

# One trunk node: a tap for a part small enough, else a trunk buffer and a
# node below it for each part. Returns the tap nets.
proc txe_clock_node {net from_x from_y sinks prefix in_tx} {
  lassign [txe_clock_center $sinks] x y
  if {[txe_clock_is_tap $sinks]} {
    set net [txe_clock_repeaters $net $from_x $from_y $x $y $prefix $in_tx]
    lassign [txe_clock_buffer "${prefix}_tap" $::txe_tap_master $x $y $net $in_tx] cell tap_net
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    return [list [$tap_net getName]]
  }
  # A trunk buffer goes halfway from the centre of its sinks toward the
  # point of their box nearest to the driver, so that the wire to a far
  # part does not run past it and back
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set entry_x [expr {min(max($from_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set entry_y [expr {min(max($from_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set node_x [expr {($x + $entry_x) / 2}]
  set node_y [expr {($y + $entry_y) / 2}]
  set net [txe_clock_repeaters $net $from_x $from_y $node_x $node_y $prefix $in_tx]
  lassign [txe_clock_buffer $prefix $::txe_trunk_master $node_x $node_y $net $in_tx] cell node_net
  return [txe_clock_branches $cell $node_net [txe_clock_parts $sinks] $prefix $in_tx]
}

proc txe_clock_branches {driver net parts prefix in_tx} {
  set box [$driver getBBox]
  set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set taps {}
  set index 0
  foreach part $parts {
    lappend taps {*}[txe_clock_node $net $from_x $from_y $part "${prefix}_$index" $in_tx]
    incr index
  }
  return $taps
}

# The sinks below a driver's net go to a trunk whose first parts the driver
# feeds directly; returns the tap nets
proc txe_clock_trunk {driver net sinks prefix in_tx} {
  set points [txe_clock_points $sinks]
  if {[txe_clock_is_tap $points]} {
    set parts [list $points]
  } else {
    set parts [txe_clock_parts $points]
  }
  return [txe_clock_branches $driver $net $parts $prefix $in_tx]
}
