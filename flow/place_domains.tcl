# Domain assignment ahead of placement and of each legalisation. Logic of
# u_tx belongs to the TX group and logic of u_aon stays out of it. Buffers
# and inverters go by what they drive, whatever their name (the resizer names
# a repair buffer after either side's hierarchy): they join the group only if
# everything they drive, through further buffers, is u_tx logic or a clamp's
# data input. So a buffer between u_tx and a clamp stays in the TX region,
# one after a clamp stays outside. Spare cells go by their name: spare_tx*
# cells join the group and spare_aon* cells stay out of it. Global
# placement leaves some always-on cells inside the region (drivers of u_tx
# inputs, mostly); they are moved to the always-on rows just above it, and
# TX cells left outside are moved to its nearest edge, since the legaliser
# will not carry them that far.
source $::env(TXE_FLOW)/plan.tcl

proc txe_is_aon {inst} {
  return [string match "u_aon/*" [$inst getName]]
}

proc txe_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

proc txe_is_clamp_input {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match "u_aon/u_clamp_*" [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

# 1 when every load reached from the instance's outputs is u_tx logic or a
# clamp's data input; loads_name counts those loads
proc txe_feeds_tx_only {inst visited_name loads_name} {
  upvar $visited_name visited
  upvar $loads_name loads
  if {[info exists visited([$inst getName])]} {
    return 1
  }
  set visited([$inst getName]) 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[txe_is_buffer $load_inst]} {
        if {![txe_feeds_tx_only $load_inst visited loads]} {
          return 0
        }
      } elseif {[txe_is_tx $load_inst] || [txe_is_clamp_input $load]} {
        incr loads
      } else {
        return 0
      }
    }
  }
  return 1
}

# 1 when the cell that drives the instance's input is in the TX group
proc txe_driven_from_tx {inst} {
  set group [txe_tx_group]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# 1 when the buffer is fed, through buffers, from an input port that does
# not lie on the TX region's edges (the east edge's test and control
# ports). Such a buffer stays always-on, beside its port or on the way from
# it, so that the region's cells are not driven from 130 um away.
proc txe_fed_from_outer_port {inst region_box} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$x > [$region_box xMax] || $y > [$region_box yMax]} {
        return 1
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [txe_is_buffer [$driver getInst]]} {
        return [txe_fed_from_outer_port [$driver getInst] $region_box]
      }
    }
  }
  return 0
}

proc txe_set_domain {inst wanted} {
  set group [txe_tx_group]
  set current [expr {[$inst getGroup] eq $group}]
  if {$wanted && !$current} {
    $group addInst $inst
  } elseif {!$wanted && $current} {
    $group removeInst $inst
  }
}

proc txe_assign_domains {} {
  set block [txe_block]
  set region_box [lindex [[$block findRegion TX] getBoundaries] 0]
  set members 0
  set added 0
  set unloaded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} {
      continue
    }
    if {[regexp {^spare_(tx|aon)[0-9]+_} [$inst getName] -> prefix]} {
      set wanted [expr {$prefix eq "tx"}]
    } elseif {[txe_is_buffer $inst] || (![txe_is_tx $inst] && ![txe_is_aon $inst])} {
      array unset visited
      set loads 0
      set feeds_tx [txe_feeds_tx_only $inst visited loads]
      if {$feeds_tx && $loads == 0} {
        lappend unloaded $inst
        continue
      }
      set wanted [expr {$feeds_tx && $loads > 0}]
      if {$wanted && [txe_is_buffer $inst] && [txe_fed_from_outer_port $inst $region_box]} {
        set wanted 0
      }
      incr added [expr {$wanted && ![txe_is_tx $inst]}]
    } else {
      set wanted [txe_is_tx $inst]
    }
    txe_set_domain $inst $wanted
    incr members $wanted
  }

  # Cells that drive nothing, such as the clock tree's dummy loads, take
  # the domain of their driver, so that no always-on input hangs on a
  # VDD_TX net
  foreach inst $unloaded {
    set wanted [txe_driven_from_tx $inst]
    txe_set_domain $inst $wanted
    incr members $wanted
    incr added $wanted
  }
  utl::report "Domain assignment: $members cells in TX, $added of them from outside u_tx, [llength $unloaded] without loads"
}

proc txe_move_into_domains {} {
  set block [txe_block]
  set group [txe_tx_group]
  set box [lindex [[$block findRegion TX] getBoundaries] 0]
  set row [txe_dbu 0.27]
  set above [expr {[$box yMax] + ($::txe_domain_gap_rows + 1) * $row}]
  set moved_out 0
  set moved_in 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    set inside [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
    if {[$inst getGroup] eq $group && !$inside} {
      set to_x [expr {min(max([$bounds xMin], [$box xMin]), [$box xMax] - [$bounds getDX])}]
      set to_y [expr {min(max([$bounds yMin], [$box yMin]), [$box yMax] - [$bounds getDY] - $row)}]
      $inst setLocation $to_x $to_y
      incr moved_in
    } elseif {[$inst getGroup] ne $group && $inside} {
      $inst setLocation [$bounds xMin] $above
      incr moved_out
    }
  }
  utl::report "Domain assignment: $moved_out always-on cells moved out of the TX region, $moved_in TX cells into it"
}

txe_assign_domains
txe_move_into_domains
