# Clock leaves over the slew limit are split. Sign-off holds clock-pin slew
# to 60 ps at the typical corner; route6's worst leaf, a BUFx12 driving 19
# flip-flops of u_tx/g_slice[0] and both clock pins of frame buffer 0 (25 fF
# each, forty times a flip-flop's, so most of its load), read 79.3 ps there
# and 98.2 ps at the slow corner on the same extracted wires, a ratio of
# 1.24; but a leaf of 10 flip-flops spread over 74 um read 63.6 ps at TT
# and 69.4 at SS after eco7, a ratio of 0.92, since wire counts for more
# there. A leaf whose worst clock pin exceeds TXE_CLOCK_SLEW_PS at the slow
# corner (60 ps by default, so at most 60 ps at the typical one whatever
# the ratio) gets more buffers of the same cell on the same input net:
# one for each macro clock pin on it, or, with none, one for the half of
# its sinks away from the driver. With macros_always, a macro clock pin
# gets its own buffer on any leaf (the clock tree stage does this, so that
# the balancing after it sees the macros' arrivals). Needs the timer with
# parasitics, routed or estimated from placement; returns the new buffers.
source $::env(TXE_FLOW)/plan.tcl

proc txe_split_slow_clock_leaves {{macros_always 0}} {
  set limit 60.0
  if {[info exists ::env(TXE_CLOCK_SLEW_PS)]} {
    set limit $::env(TXE_CLOCK_SLEW_PS)
  }
  set block [txe_block]
  set added {}
  # leaves: nets driven by a clock tree buffer whose loads are all clock pins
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
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
          set leaf 0
        }
        lappend sinks $iterm
      }
    }
    set macros 0
    foreach sink $sinks {
      incr macros [[[$sink getInst] getMaster] isBlock]
    }
    if {$driver eq "NULL" || !$leaf || ([llength $sinks] < 4 && !($macros_always && $macros > 0 && [llength $sinks] > 1))} {
      continue
    }
    if {![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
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
    set input [[$source_inst findITerm A] getNet]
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
      # sinks ordered from the driver's side outward: nearest first
      set sorted [lsort -real -index 0 [lmap p $points {list [expr {abs([lindex $p $axis] - $driver_at)}] [lindex $p 2]}]]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set box [$sink getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      set index 0
      while {[$block findInst "clkbuf_split_$index"] ne "NULL"} {
        incr index
      }
      set name "clkbuf_split_$index"
      set buffer [odb::dbInst_create $block [$source_inst getMaster] $name]
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "clknet_split_$index"]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $new_net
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
