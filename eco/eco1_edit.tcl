# ECO 1 edit: the patch's cones on release 1.1's final database, placed and routed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/plan.tcl
source $::env(TXE_FLOW)/report_timing.tcl

set steps {}
set counts {}
set run_start [clock milliseconds]

proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::steps [list $name $seconds]
  utl::report [format "eco1: %s %.1f s" $name $seconds]
}

proc count {name value} {
  lappend ::counts [list $name $value]
  utl::report "eco1: $name $value"
}

step read {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(TXE_ECO1_IN)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FASTROUTE_TCL)
  set ::clock_tree_built 1
  source $::env(TXE_ECO1_SDC)
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set db [ord::get_db]

step remove_fillers {
  remove_fillers
}

# Every instance and the terminals of every signal net before the edits
step snapshot {
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  array set terminals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set terminals([$net getName]) [lsort -integer [concat \
        [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]]
    }
  }
}

step grt_start {
  global_route -start_incremental
}

# The patch: cells and nets copied from the patched synthesis
set new_cells {}
set new_flops {}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    odb::dbNet_create [ord::get_db_block] $name
  }
}

proc eco_cell {name master} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco1: cannot create $name ($master)"
  }
  lappend ::new_cells $cell
}

proc eco_flop {name master clock} {
  eco_cell $name $master
  lappend ::new_flops [list [lindex $::new_cells end] $clock]
}

proc eco_connect {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  set net [[ord::get_db_block] findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco1: no instance $name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Logic whose outputs reach nothing
proc txe_is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCoreAutoPlaceable] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [$net getITermCount] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

# Cells that drove nothing before the patch, such as the clock tree's
# dummy loads, are not the patch's to sweep
set dead_before {}
foreach inst [$block getInsts] {
  if {[txe_is_dead $inst]} {
    lappend dead_before [$inst getName]
  }
}

step patch {
  source $::env(TXE_ECO1_PATCH)
}
count "cells copied" [expr {[llength $new_cells] - [llength $new_flops]}]
count "flip-flops added" [llength $new_flops]

# Dead gates, swept until none is left
set removed_cells {}
step sweep {
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst getName] ni $dead_before && [txe_is_dead $inst]} {
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        set found 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
count "cells removed" [llength $removed_cells]

# Placement: each new cell at the mean of the placed pins on its nets,
# repeated so that chains of new cells settle between their ends, and lifted
# out of the TX region, since every new cell is on VDD
proc txe_pin_mean {inst} {
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
  }
  if {$pins == 0} {
    return {}
  }
  return [list [expr {$x / $pins}] [expr {$y / $pins}]]
}

step place_start {
  set region [lindex [[$block findRegion TX] getBoundaries] 0]
  set above [expr {[$region yMax] + [txe_dbu 0.27] * ($::txe_domain_gap_rows + 1)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
      set point [txe_pin_mean $inst]
      if {$point eq {}} {
        continue
      }
      lassign $point x y
      if {$x > [$region xMin] && $x < [$region xMax] && $y < $above} {
        set y $above
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $new_cells {
    if {![$inst isPlaced]} {
      error "eco1: [$inst getName] has no placed neighbour"
    }
  }
}

# New flip-flops: clock and scan enable from the nearest flip-flop of the
# same clock, so that each hangs on an existing leaf of its tree
proc txe_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

step clocks {
  set new_names [lmap pair $new_flops {[lindex $pair 0] getName}]
  foreach clock {clk_core clk_dac clk_reg} {
    set same($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match "SDFH*" [[$inst getMaster] getName]] && [$inst getName] ni $new_names} {
        lappend same($clock) $inst
      }
    }
  }
  foreach pair $new_flops {
    lassign $pair flop clock
    set nearest ""
    foreach inst $same($clock) {
      if {$nearest eq "" || [txe_distance $inst $flop] < [txe_distance $nearest $flop]} {
        set nearest $inst
      }
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  }
}

# Scan: the new flip-flops of each clock join that clock's always-on chain,
# put in between the two links of the chain where the detour is shortest.
# The chain's last link stays as it was, so no chain ends on a new
# synchroniser stage.
proc txe_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc txe_gap {a b} {
  lassign [txe_center $a] ax ay
  lassign [txe_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain_lines {}
set chain_of_clock {clk_dac 10 clk_reg 11}
step scan {
  set file [open $::env(TXE_ECO1_CHAINS_IN)]
  set text [read $file]
  close $file
  set chain -1
  foreach line [split $text "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain clock supply length]} {
      set header($chain) [list $clock $supply]
      set links($chain) {}
    } elseif {$chain >= 0 && [string trim $line] ne ""} {
      lappend links($chain) [string trim $line]
    }
  }
  foreach {clock chain} $chain_of_clock {
    set joining {}
    foreach pair $new_flops {
      if {[lindex $pair 1] eq $clock} {
        lappend joining [lindex $pair 0]
      }
    }
    if {[llength $joining] == 0} {
      continue
    }
    if {[lindex $header($chain) 0] ne $clock || [lindex $header($chain) 1] ne "aon"} {
      error "eco1: chain $chain is not the always-on $clock chain"
    }

    # order the new flip-flops as a path, west to east
    set joining [lsort -command {apply {{a b} {expr {[lindex [txe_center $a] 0] - [lindex [txe_center $b] 0]}}}} $joining]
    set members [lmap name $links($chain) {$block findInst $name}]
    set best -1
    set best_cost 0
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      set from [lindex $members $i]
      set to [lindex $members [expr {$i + 1}]]
      set cost [expr {[txe_gap $from [lindex $joining 0]] + [txe_gap [lindex $joining end] $to] - [txe_gap $from $to]}]
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    set next [lindex $members [expr {$best + 1}]]
    set link_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    set previous $link_net
    foreach flop $joining {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    [$next findITerm SI] connect $previous
    set links($chain) [concat [lrange $links($chain) 0 $best] [lmap flop $joining {$flop getName}] \
      [lrange $links($chain) [expr {$best + 1}] end]]
    count "flip-flops into chain $chain" [llength $joining]
  }
  set out [open $::env(TXE_ECO1_CHAINS_OUT) w]
  puts $out "# Scan chains after ECO 1, written by eco/eco1_edit.tcl; first link first"
  foreach chain [lsort -integer [array names links]] {
    puts $out "chain $chain [join $header($chain)] [llength $links($chain)]"
    foreach name $links($chain) {
      puts $out "  $name"
    }
  }
  close $out
}

# Legalisation of the new cells with every other cell locked
step legalise {
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(TXE_FLOW)/place_domains.tcl
  detailed_placement -max_displacement {200 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  source $::env(TXE_FLOW)/supplies.tcl
}

foreach inst $new_cells {
  if {[[$inst findITerm VDD] getNet] ne [$block findNet VDD]} {
    error "eco1: new cell [$inst getName] is not on VDD"
  }
}

# Nets whose pins were added, removed or moved lose their wires
step touched_nets {
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
      lassign $before($name) master location orient
      if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient && [[$inst getMaster] getName] eq $master} {
        continue
      }
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set now [lsort -integer [concat \
      [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]]
    if {![info exists terminals($name)] || $terminals($name) ne $now} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  dict for {name unused} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
count "cells moved" $moved
count "nets touched" [dict size $touched]
count "wires removed" $destroyed

step grt_end {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1_edit.rpt
}

set drc_file $::env(REPORTS_DIR)/eco1_edit_drc.rpt
set route_args [list -output_drc $drc_file -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
step detailed_route {
  detailed_route {*}$route_args
}
set violations [drt::detailed_route_num_drvs]
count "route violations" $violations
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
count "nets unrouted" $unrouted
if {$violations != 0 || $unrouted != 0} {
  write_db $::env(RESULTS_DIR)/eco1_edit_failed.odb
  error "eco1: $violations routing violations, $unrouted nets unrouted"
}

step antennas {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_edit_antennas.log]
}
count "antenna violations" $antennas

step fill {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  source $::env(TXE_FLOW)/supplies.tcl
}

step write {
  write_db $::env(TXE_ECO1_OUT)
}

step extract {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TXE_ECO1_OUT_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TXE_ECO1_OUT_SPEF)
  }
}

step timing {
  txe_report_timing eco1_edit
}

# Counts, removed cells and step times
set out [open $::env(REPORTS_DIR)/eco1_edit.txt w]
puts $out "# ECO 1 edit, written by eco/eco1_edit.tcl"
puts $out "input  $::env(TXE_ECO1_IN)"
foreach entry $counts {
  puts $out [format "%-28s %s" {*}$entry]
}
puts $out ""
puts $out [format "%-28s %10s" step seconds]
foreach entry $steps {
  puts $out [format "%-28s %10.1f" {*}$entry]
}
puts $out [format "%-28s %10.1f" total [expr {([clock milliseconds] - $run_start) / 1000.0}]]
puts $out ""
puts $out "# cells removed"
foreach entry $removed_cells {
  puts $out "removed [join $entry]"
}
puts $out "# cells added"
foreach inst $new_cells {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
close $out
