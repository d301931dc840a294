# Clock gates of the clock tree stage. The TX branch gate is found by its
# instance name; every other ICG is a leaf gate, which drives registers of
# one group or one SRAM clock pin.
source $::env(TXE_FLOW)/plan.tcl

set ::txe_branch_gate_name u_aon/u_tx_clock_gate

# Leaf gate sizes in SLVT, smallest first, with the largest load (fF) that
# each drives within about 32 ps at SS (a BUFx12 leaf at 20 fF), from the
# kit's Liberty at 30 ps input slew. The DC cells share one footprint; the
# x8DC takes any larger load, up to its 92 fF limit.
set ::txe_leaf_gate_sizes {
  ICGx4DC_ASAP7_75t_SL 17.0
  ICGx5p33DC_ASAP7_75t_SL 23.0
  ICGx6p67DC_ASAP7_75t_SL 27.5
  ICGx8DC_ASAP7_75t_SL 92.0
}
# Above this load (fF) a gate's net goes to the tree builder for buffers of
# its own: about 53 ps of slew at TT from the x8DC, against sign-off's 60.
# Below it the gate drives its registers directly, since the tree builder
# puts at least two buffer levels on every net that it is given (a root
# and its leaves), even on twelve flip-flops.
set ::txe_leaf_gate_tree_ff 60.0
# Clock wire on M5, fF per um (the platform's layer figure)
set ::txe_clock_wire_ff_um 0.1716

proc txe_is_clock_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

proc txe_is_branch_gate {inst} {
  return [expr {[txe_is_clock_gate $inst] && [string first "$::txe_branch_gate_name." [$inst getName]] == 0}]
}

proc txe_branch_gate {} {
  foreach inst [[txe_block] getInsts] {
    if {[txe_is_branch_gate $inst]} {
      return $inst
    }
  }
  error "clock gates: no instance of $::txe_branch_gate_name"
}

proc txe_leaf_gates {} {
  set gates {}
  foreach inst [[txe_block] getInsts] {
    if {[txe_is_clock_gate $inst] && ![txe_is_branch_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Input pins on the net that a gate drives
proc txe_gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }]
}

proc txe_gate_drives_sram {gate} {
  foreach iterm [txe_gate_loads $gate] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc txe_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driver instance of a net, or NULL
proc txe_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc txe_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Wire length of a net over its load pins and a driver at x y (dbu): a
# minimum spanning tree in Manhattan distance, a little above the Steiner
# length
proc txe_spanning_length {x y loads} {
  set points [lmap load $loads {txe_pin_xy $load}]
  set reached [list [list $x $y]]
  set length 0
  while {[llength $points] > 0} {
    set best -1
    set best_index 0
    set index 0
    foreach point $points {
      lassign $point px py
      foreach tree_point $reached {
        lassign $tree_point tx ty
        set distance [expr {abs($px - $tx) + abs($py - $ty)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    incr length $best
    lappend reached [lindex $points $best_index]
    set points [lreplace $points $best_index $best_index]
  }
  return $length
}

# Load of a gate's net in fF: the pins' capacitance at the slow corner and
# the wire of a spanning tree on M5
proc txe_gate_load_ff {gate} {
  set loads [txe_gate_loads $gate]
  set net [sta::find_net [[[$gate findITerm GCLK] getNet] getName]]
  set pins [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
  lassign [txe_pin_xy [$gate findITerm GCLK]] x y
  set wire [expr {[txe_um [txe_spanning_length $x $y $loads]] * $::txe_clock_wire_ff_um}]
  return [expr {$pins + $wire}]
}

# A leaf gate whose load is more than the x8DC drives within the slew bar,
# such as the bank BIST's gate with registers beside every bank along the
# row, is copied before the tree is built, so that no gated net needs a tree
# of its own. Given to the tree builder, that gate's net took an H-tree of
# three levels and the repair's wire repeaters below a gate that the trunk
# clocked like a flip-flop, and its registers came up to 196 ps after the
# rest of clk_core on run iso3's routed wires (413.7 ps at SS), which set the
# padding of every other tap. Its registers are cut along the wider side of
# their box into parts of at most txe_clone_part_ff of load and
# txe_clone_span_um of extent, and each part after the first gets a copy of
# the gate on the same clock, enable and test enable, named after the gate
# in the gate's module (the domain assignment goes by name). Each gate is
# then placed and sized at its own part. Returns the number of copies.
set ::txe_clone_part_ff 40.0
set ::txe_clone_span_um 80.0

proc txe_clone_wide_gates {} {
  set block [txe_block]
  set copies 0
  foreach gate [txe_leaf_gates] {
    set loads [txe_gate_loads $gate]
    if {[llength $loads] < 2 || [txe_gate_drives_sram $gate]} {
      continue
    }
    set points [lmap load $loads {concat [txe_pin_xy $load] [list $load]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation $x $y
    set load [txe_gate_load_ff $gate]
    if {$load <= $::txe_leaf_gate_tree_ff} {
      continue
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set span [txe_um [expr {max($width, $height)}]]
    set parts [expr {max(int(ceil($load / $::txe_clone_part_ff)), int(ceil($span / $::txe_clone_span_um)))}]
    set parts [expr {min($parts, [llength $loads])}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set base [$gate getName]
    for {set part 1} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $sorted] / $parts}]
      set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
      set copy [odb::dbInst_create $block [$gate getMaster] "${base}_copy$part" 0 [$gate getModule]]
      set index 0
      while {[$block findNet "clknet_gate_copy_$index"] ne "NULL"} {
        incr index
      }
      set net [odb::dbNet_create $block "clknet_gate_copy_$index"]
      $net setSigType CLOCK
      foreach pin [$gate getITerms] {
        set copy_pin [$copy findITerm [[$pin getMTerm] getName]]
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          $copy_pin connect [$pin getNet]
        } elseif {[$pin isOutputSignal]} {
          $copy_pin connect $net
        }
      }
      foreach sink [lrange $sorted $first $last] {
        $sink disconnect
        $sink connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    utl::report [format "Clock gates: %s, %d loads, %.1f fF over %.1f um, in %d parts" $base [llength $loads] $load $span $parts]
  }
  return $copies
}

# The smallest size that drives the load within the table's delay
proc txe_leaf_gate_master {load} {
  foreach {master limit} $::txe_leaf_gate_sizes {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

proc txe_is_tree_buffer {inst} {
  return [regexp {^(BUF|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

# The tree builder hangs a leaf gate's clock pin on a leaf net like a
# flip-flop's, so the gate's registers come the gate's delay, and the wire
# to registers that lie apart, later than the free registers of the same
# tap. A gate whose registers come more than txe_raise_ps later than its
# tap's free registers moves its clock pin up one level of the tree
# builder's buffers, where it stands as a leaf buffer does. A net takes at
# most txe_raise_per_net such pins, since each of the larger gates loads it
# with 6 fF; the rest go in groups of as many to buffers of their own,
# beside the net's driver and on the same input, so that they keep the
# level. A tap needs enough free registers (txe_raise_free_sinks) for a gate
# to be measured against. Needs the timer with parasitics; returns the
# number of gates moved.
set ::txe_raise_ps 15.0
set ::txe_raise_per_net 3
set ::txe_raise_free_sinks 16

proc txe_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc txe_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# Clock pins of registers and SRAMs below a net, through buffers, and
# through leaf gates if asked
proc txe_gate_register_pins {net through_gates} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[txe_is_tree_buffer $inst]} {
      lappend pins {*}[txe_gate_register_pins [[$inst findITerm Y] getNet] $through_gates]
    } elseif {[txe_is_clock_gate $inst]} {
      if {$through_gates} {
        lappend pins {*}[txe_gate_register_pins [[$inst findITerm GCLK] getNet] $through_gates]
      }
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc txe_raise_leaf_gates {} {
  set block [txe_block]
  set late_gates [dict create]
  set free_means [dict create]
  foreach gate [txe_leaf_gates] {
    set net [[$gate findITerm CLK] getNet]
    set driver [txe_net_driver $net]
    if {$driver eq "NULL" || ![string match "clkbuf_*" [$driver getName]] || ![txe_is_tree_buffer $driver]} {
      continue
    }
    # the tap above the gate, and its free registers
    set tap $driver
    while {$tap ne "NULL" && [string match "clkbuf_*" [$tap getName]]} {
      set tap [txe_net_driver [[$tap findITerm A] getNet]]
    }
    if {$tap eq "NULL" || ![txe_is_tree_buffer $tap]} {
      continue
    }
    set tap_name [$tap getName]
    if {![dict exists $free_means $tap_name]} {
      set free [txe_gate_register_pins [[$tap findITerm Y] getNet] 0]
      dict set free_means $tap_name [expr {[llength $free] >= $::txe_raise_free_sinks ? [txe_mean [lmap pin $free {txe_arrival $pin}]] : ""}]
    }
    set free_mean [dict get $free_means $tap_name]
    set registers [txe_gate_register_pins [[$gate findITerm GCLK] getNet] 1]
    if {$free_mean eq "" || [llength $registers] == 0} {
      continue
    }
    set late [expr {[txe_mean [lmap pin $registers {txe_arrival $pin}]] - $free_mean}]
    if {$late > $::txe_raise_ps} {
      dict lappend late_gates [[[$driver findITerm A] getNet] getName] [list $late $gate]
      utl::report [format "Clock gates: %s %.1f ps after its tap's free registers" [$gate getName] $late]
    }
  }

  set moved 0
  set added 0
  set removed 0
  dict for {net_name entries} $late_gates {
    set parent [$block findNet $net_name]
    set gates [lmap entry $entries {lindex $entry 1}]
    set parent_driver [txe_net_driver $parent]
    set groups [list [lrange $gates 0 [expr {$::txe_raise_per_net - 1}]]]
    set rest [lrange $gates $::txe_raise_per_net end]
    if {[llength $rest] > 0 && $parent_driver ne "NULL" && [string match "clkbuf_*" [$parent_driver getName]]} {
      # the rest by place along x, in groups, each on a buffer of its own
      set rest [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $rest]
      for {set first 0} {$first < [llength $rest]} {incr first $::txe_raise_per_net} {
        lappend groups [lrange $rest $first [expr {$first + $::txe_raise_per_net - 1}]]
      }
    }
    foreach group $groups index [lsearch -all $groups *] {
      set target $parent
      if {$index > 0} {
        set name_index 0
        while {[$block findInst "clkbuf_gates_$name_index"] ne "NULL"} {
          incr name_index
        }
        set buffer [odb::dbInst_create $block [$parent_driver getMaster] "clkbuf_gates_$name_index"]
        set sum_x 0
        set sum_y 0
        foreach gate $group {
          lassign [$gate getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set target [odb::dbNet_create $block "clknet_gates_$name_index"]
        $target setSigType CLOCK
        [$buffer findITerm A] connect [[$parent_driver findITerm A] getNet]
        [$buffer findITerm Y] connect $target
        incr added
      }
      foreach gate $group {
        set leaf_net [[$gate findITerm CLK] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $target
        incr moved
        # a leaf buffer that drove only raised gates goes
        if {[llength [txe_net_loads $leaf_net]] == 0} {
          set leaf_buffer [txe_net_driver $leaf_net]
          if {$leaf_buffer ne "NULL" && [string match "clkbuf_*" [$leaf_buffer getName]]} {
            odb::dbInst_destroy $leaf_buffer
            incr removed
          }
          odb::dbNet_destroy $leaf_net
        }
      }
    }
  }
  utl::report "Clock gates: $moved of [llength [txe_leaf_gates]] leaf gates raised, $added buffers beside the tree builder's for them, $removed left without loads removed"
  return $moved
}
