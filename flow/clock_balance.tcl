# Balancing after the tree. The tree builder balances each tap's local tree
# alone, so the taps of clk_core are brought to the latest one by buffers in
# front of them, and the roots of clk_dac and clk_reg are delayed to
# clk_core's mean arrival: in shift the three pins are driven in phase, and
# the crossings between them are then ordinary paths whose hold depends on
# the difference. Arrivals are the late ones at the slow corner, with the
# parasitics estimated from placement.
source $::env(TXE_FLOW)/plan.tcl
source $::env(TXE_FLOW)/clock_gates.tcl

set ::txe_pad_master BUFx4_ASAP7_75t_SL
# Taps within this much of the latest are left as they are (ps)
set ::txe_pad_tolerance 6.0
# One padding buffer with its wire at the slow corner, as the tree step
# measured it with LVT pads (ps); the SLVT pads are faster, so the first
# round, which rounds down, leaves more to the later ones. The first buffer
# on a pin's net also takes the pin's load off the port.
set ::txe_pad_delay 24.5

proc txe_clock_is_repeater {inst} {
  return [regexp {^(BUF|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

# Clock pins of registers and macros below a net, through repeaters, and
# through clock gates if asked. The balancing goes through every gate, so
# that a tap counts the registers behind its leaf gates.
proc txe_clock_sink_pins {net {through_gates 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match "ICG*" [$master getName]]
    if {[txe_clock_is_repeater $inst] || ($gate && $through_gates && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[txe_clock_sink_pins [$output getNet] $through_gates]
        }
      }
    } elseif {[$master isBlock] || ([$master isSequential] && !$gate)} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# {earliest latest mean} of the late rising arrival at the pins (ps)
proc txe_clock_arrivals {pins} {
  set values {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# A chain of buffers from the net to the given loads, placed at x y
proc txe_clock_chain {net loads count x y prefix} {
  set block [txe_block]
  set master [[ord::get_db] findMaster $::txe_pad_master]
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  set from $net
  for {set step 0} {$step < $count} {incr step} {
    set name "${prefix}_[expr {$index + $step}]"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set to [odb::dbNet_create $block "clknet_$name"]
    $to setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $to
    set from $to
  }
  foreach load $loads {
    $load disconnect
    $load connect $from
  }
}

# Taps of clk_core: every buffer whose output net the tree builder was
# given, found by the name the trunk script gives them
proc txe_clock_taps {} {
  set taps {}
  foreach inst [[txe_block] getInsts] {
    if {[regexp {^clk_\w+_trunk[_0-9]*_tap$} [$inst getName]] && [txe_clock_is_repeater $inst]} {
      lappend taps $inst
    }
  }
  return $taps
}

# Tap midpoints (earliest and latest sink), {tap midpoint low high} each
proc txe_clock_tap_spans {taps} {
  set spans {}
  foreach tap $taps {
    set range [txe_clock_arrivals [txe_clock_sink_pins [[$tap findITerm Y] getNet] 1]]
    if {$range ne ""} {
      lassign $range low high mean
      lappend spans [list $tap [expr {($low + $high) / 2}] $low $high]
    }
  }
  return $spans
}

# Every tap is brought to the latest tap's midpoint, in rounds: the first
# rounds down, later ones add what each tap still lacks.
proc txe_balance_taps {} {
  set taps [txe_clock_taps]
  set added 0
  estimate_parasitics -placement
  set spans [txe_clock_tap_spans $taps]
  set target [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  foreach span [lsort -real -index 1 $spans] {
    lassign $span tap middle low high
    utl::report [format "clock balance: %s %d sinks, %.1f to %.1f ps" [$tap getName] \
      [llength [txe_clock_sink_pins [[$tap findITerm Y] getNet] 1]] $low $high]
  }
  for {set round 0} {$round < 4} {incr round} {
    set lows [lmap span $spans {lindex $span 2}]
    set highs [lmap span $spans {lindex $span 3}]
    utl::report [format "clock balance: round %d, %d taps, target %.1f ps, sinks %.1f to %.1f ps" \
      $round [llength $spans] $target [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
    set round_added 0
    foreach span $spans {
      lassign $span tap middle
      set name [$tap getName]
      set count [expr {int(floor(($target - $middle) / $::txe_pad_delay + ($round == 0 ? 0.0 : 0.5)))}]
      if {$target - $middle < $::txe_pad_tolerance || $count < 1} {
        continue
      }
      set input [$tap findITerm A]
      lassign [$tap getLocation] x y
      txe_clock_chain [$input getNet] [list $input] $count $x $y "${name}_pad"
      incr round_added $count
    }
    incr added $round_added
    utl::report [format "clock balance: round %d, %d buffers" $round $round_added]
    if {$round_added == 0} {
      break
    }
    estimate_parasitics -placement
    set spans [txe_clock_tap_spans $taps]
  }
  set ::txe_tap_target $target
  return $added
}

# Leaf gates whose registers come early against the taps' target, as the
# coefficient gates beside the staging words' late gates in one tap did,
# get pads in front of their clock pin, since a tap's pads move its whole
# span. Returns the number of pads.
proc txe_balance_gates {target} {
  set added 0
  estimate_parasitics -placement
  foreach gate [txe_leaf_gates] {
    set range [txe_clock_arrivals [txe_clock_sink_pins [[$gate findITerm GCLK] getNet] 1]]
    if {$range eq ""} {
      continue
    }
    lassign $range low high mean
    set count [expr {int(floor(($target - ($low + $high) / 2) / $::txe_pad_delay))}]
    if {$count < 1} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    txe_clock_chain [$clock_pin getNet] [list $clock_pin] $count $x $y "clkpad_gate"
    incr added $count
    utl::report [format "clock balance: %s %.1f to %.1f ps, %d pads" [$gate getName] $low $high $count]
  }
  return $added
}

# clk_dac and clk_reg: all loads of the pin's net behind a chain at the pin,
# long enough to bring the clock's mean arrival to clk_core's
proc txe_match_clock_roots {reference clocks} {
  set block [txe_block]
  set added 0
  estimate_parasitics -placement
  lassign [txe_clock_arrivals [txe_clock_sink_pins [[$block findBTerm $reference] getNet] 1]] low high target
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    set net [$port getNet]
    for {set round 0} {$round < 3} {incr round} {
      lassign [txe_clock_arrivals [txe_clock_sink_pins $net 1]] low high mean
      utl::report [format "clock roots: %s mean %.1f ps against %s %.1f ps" $clock $mean $reference $target]
      set more [expr {int(floor(($target - $mean) / $::txe_pad_delay + ($round == 0 ? 0.0 : 0.5)))}]
      if {$more < 1} {
        break
      }
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set iterm
      }]
      lassign [txe_clock_place_at_port [$port getBBox]] x y
      txe_clock_chain $net $loads $more $x $y "${clock}_delay"
      incr added $more
      estimate_parasitics -placement
    }
  }
  return $added
}

# Inside the core, next to a pin on its edge
proc txe_clock_place_at_port {box} {
  set core [[txe_block] getCoreArea]
  set row [txe_dbu 0.27]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 4 * $row), [$core xMax] - 8 * $row)}]
  set y [expr {min(max($y, [$core yMin] + 4 * $row), [$core yMax] - 8 * $row)}]
  return [list $x $y]
}
