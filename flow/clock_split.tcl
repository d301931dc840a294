# Clock leaves over the slew limit are split. Sign-off holds clock-pin slew
# to 60 ps at the typical corner; route6's worst leaf, a BUFx12 driving 19
# flip-flops of u_tx/g_slice[0] and both clock pins of frame buffer 0 (25 fF
# each, forty times a flip-flop's, so most of its load), read 79.3 ps there
# and 98.2 ps at the slow corner on the same extracted wires, a ratio of
# 1.24; but a leaf of 10 flip-flops spread over 74 um read 63.6 ps at TT
# and 69.4 at SS after eco7, a ratio of 0.92, since wire counts for more
# there. A leaf whose worst clock pin exceeds TXE_CLOCK_SLEW_PS at the slow
# corner (60 ps by default, so at most 60 ps at the typical one whatever
# the ratio; the limit argument, where given, takes its place) gets more
# buffers of the same cell on the same input net:
# one for each macro clock pin on it, or, with none, one for the half of
# its sinks away from the driver. A leaf gate's net is cut in the same way
# by a copy of the gate on the same clock, enable and test enable; with
# gates_only, only such nets are cut. With macros_always, a macro clock pin
# gets its own buffer on any leaf (the clock tree stage does this, so that
# the balancing after it sees the macros' arrivals). Needs the timer with
# parasitics, routed or estimated from placement; returns the new buffers.
source $::env(TXE_FLOW)/plan.tcl
source $::env(TXE_FLOW)/clock_trunk.tcl
source $::env(TXE_FLOW)/clock_gates.tcl

# A net is cut only with at least this many sinks. The ECO stage cuts nets
# of two: on run iso4's routed wires a copy of the bank BIST's gate drove
# two comparators' registers a bank apart, 217 ps at SS at the far one.
if {![info exists ::txe_split_min_sinks]} {
  set ::txe_split_min_sinks 4
}

# Register and SRAM clock pins whose slew is over the limit (ps), at the
# worst corner loaded
proc txe_clock_pins_over {limit} {
  set count 0
  foreach inst [[txe_block] getInsts] {
    set master [$inst getMaster]
    if {[string match "spare_*" [$inst getName]] || [string match "ICG*" [$master getName]]
        || !([$master isSequential] || [$master isBlock])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        incr count
      }
    }
  }
  return $count
}

# Centre of a group of pins, in dbu
proc txe_split_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# The clock port that a clock net comes from and whether the TX branch gate
# lies on the way, as "port gated"; empty below a leaf gate or another cell
proc txe_split_clock_key {net} {
  set gated 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return ""
      }
      return "[[lindex $bterms 0] getName] $gated"
    }
    set master [[$driver getMaster] getName]
    if {[txe_is_branch_gate $driver]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)\w*_ASAP7} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Nets of tree buffers that clock a register or a gate directly, each as
# {net x y key}, with the driver's centre and the net's clock key
proc txe_split_tree_leaves {} {
  set leaves {}
  foreach net [[txe_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match "clknet_*" [$net getName]]} {
      continue
    }
    set driver NULL
    set clocks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks 1
      }
    }
    if {$driver eq "NULL" || !$clocks || ![string match "BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    set key [txe_split_clock_key $net]
    if {$key eq ""} {
      continue
    }
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $key]
  }
  return $leaves
}

proc txe_split_slow_clock_leaves {{macros_always 0} {gates_only 0} {limit ""}} {
  if {$limit eq ""} {
    set limit 60.0
    if {[info exists ::env(TXE_CLOCK_SLEW_PS)]} {
      set limit $::env(TXE_CLOCK_SLEW_PS)
    }
  }
  set block [txe_block]
  set added {}
  # leaves: nets driven by a clock tree buffer or a leaf gate whose loads are
  # all clock pins or tree buffers
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match "clknet_*" [$net getName]]} {
      continue
    }
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[string match "clkload*" [[$iterm getInst] getName]]} {
          # the tree's dummy load stays with the driver
          continue
        }
        # a tree buffer below is cut like a clock pin: moved with its half,
        # it stays at its level
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"
            && ![regexp {^(BUF|INV)\w*_ASAP7} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
        lappend sinks $iterm
      }
    }
    set macros 0
    foreach sink $sinks {
      incr macros [[[$sink getInst] getMaster] isBlock]
    }
    if {$driver eq "NULL" || !$leaf || ([llength $sinks] < $::txe_split_min_sinks && !($macros_always && $macros > 0 && [llength $sinks] > 1))} {
      continue
    }
    # The trunk (clk_core_* cells) and the TX branch gate are balanced by
    # construction: a cut there would move half a branch
    if {[string match "clk_core_*" [[$driver getInst] getName]] || [txe_is_branch_gate [$driver getInst]]} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match "ICG*" $driver_master] && ($gates_only || ![string match "BUF*" $driver_master])} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set pin [get_pins -quiet [$sink getName /]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit || ($macros_always && $macros > 0)} {
      lappend leaves [list $net $driver $sinks $worst]
    }
  }

  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set source_inst [$driver getInst]
    set gate [string match "ICG*" [[$source_inst getMaster] getName]]
    # A macro's clock pin (25 fF on the frame buffers, forty times a
    # flip-flop's) gets a buffer of its own at the pin. Otherwise the sinks
    # are cut at the median along the wider side of their box, and the half
    # away from the driver moves to the new buffer, at that half's centre.
    set groups {}
    set flops {}
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend groups [list $sink]
      } else {
        lappend flops $sink
      }
    }
    if {[llength $flops] == 0} {
      # a leaf of macro pins only keeps the first on its driver
      set groups [lrange $groups 1 end]
    } elseif {[llength $groups] == 0} {
      set points {}
      foreach sink $flops {
        set box [$sink getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $sink]
      }
      set xs [lmap p $points {lindex $p 0}]
      set ys [lmap p $points {lindex $p 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$width >= $height ? 0 : 1}]
      lassign [$source_inst getLocation] driver_x driver_y
      set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
      # sinks ordered from the driver's side outward: nearest first. A leaf
      # gate stands at the centre of its registers, so its registers are cut
      # in two along the axis instead, and the gate moves to the centre of
      # the half that it keeps.
      if {$gate} {
        set driver_at [tcl::mathfunc::min {*}[expr {$axis == 0 ? $xs : $ys}]]
      }
      set sorted [lsort -real -index 0 [lmap p $points {list [expr {abs([lindex $p $axis] - $driver_at)}] [lindex $p 2]}]]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
      if {$gate} {
        set kept [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
        lassign [txe_split_center $kept] kept_x kept_y
        lassign [txe_clock_place $kept_x $kept_y [txe_is_tx [[lindex $kept 0] getInst]]] kept_x kept_y
        $source_inst setLocation [expr {$kept_x - [[$source_inst getMaster] getWidth] / 2}] $kept_y
      }
    }
    foreach group $groups {
      lassign [txe_split_center $group] center_x center_y
      set index 0
      while {[$block findInst "clkbuf_split_$index"] ne "NULL" || [$block findNet "clknet_split_$index"] ne "NULL"} {
        incr index
      }
      set name "clkbuf_split_$index"
      if {$gate} {
        # A leaf gate is copied with its enable and test enable, so that the
        # copy gates the same registers' clock. The copy is named after the
        # gate in the gate's module: the domain assignment goes by name, and
        # an unnamed copy would take the enable's driver out of the TX region.
        set base [regsub {_split[0-9]+$} [$source_inst getName] {}]
        set copy 0
        while {[$block findInst "${base}_split$copy"] ne "NULL"} {
          incr copy
        }
        set name "${base}_split$copy"
        set buffer [odb::dbInst_create $block [$source_inst getMaster] $name 0 [$source_inst getModule]]
      } else {
        set buffer [odb::dbInst_create $block [$source_inst getMaster] $name]
      }
      # a group of staging registers may centre over a bank
      lassign [txe_clock_place $center_x $center_y [txe_is_tx [[lindex $group 0] getInst]]] center_x center_y
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "clknet_split_$index"]
      $new_net setSigType CLOCK
      foreach source_pin [$source_inst getITerms] {
        set pin [$buffer findITerm [[$source_pin getMTerm] getName]]
        if {[$source_pin isInputSignal] && [$source_pin getNet] ne "NULL"} {
          $pin connect [$source_pin getNet]
        } elseif {[$source_pin isOutputSignal]} {
          $pin connect $new_net
        }
      }
      # A gate's copy stands at its registers, which can lie far from the
      # gate: hung on the gate's own clock net, it drew that net across the
      # bank row (run iso3: seven copies of the staging words' gates on one
      # leaf, 136 ps at their clock pins at TT). It takes the clock from the
      # tree's nearest leaf of the same clock and branch instead.
      if {$gate} {
        set key [txe_split_clock_key [[$source_inst findITerm CLK] getNet]]
        if {$key ne ""} {
          if {![info exists tree_leaves]} {
            set tree_leaves [txe_split_tree_leaves]
          }
          set nearest NULL
          set best 0
          foreach tree_leaf $tree_leaves {
            lassign $tree_leaf leaf_net leaf_x leaf_y leaf_key
            if {$leaf_key ne $key} {
              continue
            }
            set distance [expr {abs($leaf_x - $center_x) + abs($leaf_y - $center_y)}]
            if {$nearest eq "NULL" || $distance < $best} {
              set nearest $leaf_net
              set best $distance
            }
          }
          if {$nearest ne "NULL"} {
            [$buffer findITerm CLK] disconnect
            [$buffer findITerm CLK] connect $nearest
          }
        }
      }
      foreach sink $group {
        $sink disconnect
        $sink connect $new_net
      }
      utl::report [format "clock split: %s (worst clock pin %.1f ps at the slow corner, %d sinks): %d sinks moved to %s (%s)" \
        [$net getName] $worst [llength $sinks] [llength $group] $name \
        [join [lmap sink $group {expr {"[[$sink getInst] getName]/[[$sink getMTerm] getName]"}}] ", "]]
      lappend added $buffer
    }
  }
  utl::report "clock split: [llength $leaves] clock leaves over $limit ps at the slow corner, [llength $added] buffers added"
  return $added
}
