# Repeaters on routed nets whose far loads exceed the slew limit. The
# resizer's repair_design, run on the routed database, sees a new net
# without parasitics and so leaves long routed nets as they are: after
# eco7, sign-off still found 81 pins over the 0.32 ns limit at SS, the
# worst (0.89 ns) at the end of an INVx8's net that runs 80 um on
# resistive wire to four loads. Here the timer, with the routed
# parasitics, names every pin over TXE_SLEW_REPEAT_PCT percent of its
# limit (85 by default); on each such net the loads over it move to a new
# BUFx4, placed halfway between the driver and their centre, which the
# original net then drives. A pin that is the net's driver counts its
# loads farther than the median; an input port drives from its pin. Clock
# nets are left to the clock tree, and nets that reach an output port to
# its port buffer. txe_slew_repeater_loads finds the loads and changes
# nothing; txe_add_slew_repeaters adds the buffers and returns them.
source $::env(TXE_FLOW)/plan.tcl

# odb instance terminal of a pin name as the timer prints it
proc txe_iterm_of {name} {
  set slash [string last / $name]
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set inst [[txe_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc txe_iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where the net is driven from: its driver pin, or its input port's pin;
# empty for a net that reaches an output port or has no driver
proc txe_driver_point {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return {}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [txe_iterm_center $iterm]
    }
  }
  return {}
}

# Net name to the loads that move behind a repeater
proc txe_slew_repeater_loads {} {
  set percent 85
  if {[info exists ::env(TXE_SLEW_REPEAT_PCT)]} {
    set percent $::env(TXE_SLEW_REPEAT_PCT)
  }

  # the pins over the share of their limit: the limit is lowered for the
  # report and put back; the Liberty limit of 320 ps binds every pin here
  set limit 320.0
  set report [file join $::env(REPORTS_DIR) slew_repeaters_[pid].txt]
  set_max_transition [expr {$limit * $percent / 100.0}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  file delete $report

  set far [dict create]
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr pins
    set iterm [txe_iterm_of $name]
    if {$iterm eq "NULL"} {
      utl::report "slew repeaters: $name is not an instance pin, left alone"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match "clknet_*" [$net getName]]} {
      continue
    }
    if {[llength [txe_driver_point $net]] == 0} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set loads {}
      lassign [txe_iterm_center $iterm] dx dy
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [txe_iterm_center $load] lx ly
          lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load]
        }
      }
      set loads [lsort -real -index 0 $loads]
      foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
        dict lappend far [$net getName] [lindex $entry 1]
      }
    } else {
      dict lappend far [$net getName] $iterm
    }
  }
  utl::report "slew repeaters: $pins pins over $percent% of the slew limit, on [dict size $far] nets to repeat"
  return $far
}

proc txe_add_slew_repeaters {far} {
  set block [txe_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set added {}
  foreach net_name [lsort [dict keys $far]] {
    set net [$block findNet $net_name]
    lassign [txe_driver_point $net] dx dy
    set loads [lsort -unique [dict get $far $net_name]]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [txe_iterm_center $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($dx + $sum_x / [llength $loads]) / 2}]
    set y [expr {($dy + $sum_y / [llength $loads]) / 2}]
    set index 0
    while {[$block findInst "slew_repeater_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "slew_repeater_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "slew_repeater_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach load $loads {
      $load disconnect
      $load connect $new_net
    }
    utl::report [format "slew repeaters: %s on %s, %d of its loads, at (%.1f, %.1f) um" \
      [$buffer getName] $net_name [llength $loads] [txe_um $x] [txe_um $y]]
    lappend added $buffer
  }
  utl::report "slew repeaters: [llength $added] repeaters added"
  return $added
}
