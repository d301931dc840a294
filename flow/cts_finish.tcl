# After the tree: SRAM clock pins onto the register tree, the clock leaves
# finished and balanced, constraints read again against the built tree,
# then setup and hold repair at both corners
source $::env(TXE_FLOW)/plan.tcl
source $::env(TXE_FLOW)/clock_gates.tcl
source $::env(TXE_FLOW)/report_timing.tcl
source $::env(TXE_FLOW)/clamps.tcl

proc txe_is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

# Nets below the given one, through tree buffers, that clock a flip-flop
# directly, each with its driver's location. Clock gates end the walk, so
# the free clk_core tree and the gated TX branch stay apart.
proc txe_leaf_nets {net leaves_name} {
  upvar $leaves_name leaves
  set clocks_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[txe_is_clock_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          txe_leaf_nets [$output getNet] leaves
        }
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match "ICG*" [[$inst getMaster] getName]]} {
      set clocks_flop 1
    }
  }
  if {!$clocks_flop} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Each SRAM clock pin goes to the nearest leaf net of the tree that its
# original net roots
set block [txe_block]
foreach entry $::txe_sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set leaves {}
  txe_leaf_nets [$block findNet $net_name] leaves
  if {[llength $leaves] == 0} {
    error "clock tree: no register leaf below $net_name for $inst_name/$pin_name"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf leaf_net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf_net
      set best $distance
    }
  }
  $iterm connect $nearest
  utl::report [format "Clock tree: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$nearest getName] [txe_um $best]]
}

# Late leaf gates where a leaf buffer would stand, each macro clock pin on a
# buffer of its own, leaves over the slew limit split, then the taps and
# the other clocks' roots balanced, so that every clock net exists before
# routing
source $::env(TXE_FLOW)/clock_split.tcl
source $::env(TXE_FLOW)/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
txe_raise_leaf_gates
estimate_parasitics -placement
txe_split_slow_clock_leaves 1

# A leaf gate whose registers lie far apart, such as a staging word along
# the bank row, needs more than one cut. Routed wires read far slower than
# these placement estimates on the clock nets that cross the bank row (on
# run iso3 a leaf of seven gate clock pins read 76 ps at SS estimated and
# 136 ps at TT routed), so the cuts here aim at 45 ps; the ECO stage cuts
# again on the extracted wires.
set ::txe_cts_slew_ps 45.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  if {[llength [txe_split_slow_clock_leaves 0 1 $::txe_cts_slew_ps]] == 0} {
    break
  }
}
# Each copy of a gate is one more clock pin on the tree builder's leaf that
# the gate hangs on, and a gate passes a slow edge at its clock pin on to its
# registers: on run iso3 the staging words' copies and the FIFO entry gates
# saw 120 to 136 ps at their clock pins. So the leaves of buffers are cut as
# well, once the gates' cuts are done.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  if {[llength [txe_split_slow_clock_leaves 0 0 $::txe_cts_slew_ps]] == 0} {
    break
  }
}
set padding [txe_balance_taps]
incr padding [txe_balance_gates $::txe_tap_target]
set delays [txe_match_clock_roots clk_core {clk_dac clk_reg}]
utl::report "Clock tree: $padding buffers to balance the taps, $delays to delay clk_dac and clk_reg"

# Port budgets count from the mean arrival at the registers, which exists
# only now: the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(TXE_ROOT)/constraints/flow.sdc
estimate_parasitics -placement
txe_report_timing cts_before_repair

# Setup and hold at the slow and the fast corner, then legalisation, which
# assigns the new buffers to their domains first
txe_with_clamps_held {repair_timing_helper -setup}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
source $::env(TXE_FLOW)/supplies.tcl
estimate_parasitics -placement
txe_report_timing cts_after_repair
