# Spare cells on release 1.2's final database: groups of spare gates and
# flip-flops with their tie cells, placed in free sites around every other
# cell, which stays locked; only the tie nets are routed.
# TXE_SPARE_PLACE_ONLY=1 writes the database with the spares placed and
# tied, before any routing, so that a placed database can carry them.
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
  utl::report [format "spare: %s %.1f s" $name $seconds]
}

proc count {name value} {
  lappend ::counts [list $name $value]
  utl::report "spare: $name $value"
}

# One group's cells: type, master, count. The flip-flop is the registers'
# own scan type; the gates are RVT, the flavour of most of the logic. The
# kit has no 2:1 mux, so AO22 with one of the inverters on the select
# stands in for it. The buffers also serve as hold delay for a new
# flip-flop, which a metal-only change cannot get otherwise.
set mix {
  dff   SDFHx1_ASAP7_75t_L 4
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2  NOR2x1_ASAP7_75t_R 4
  inv   INVx1_ASAP7_75t_R 4
  buf   BUFx2_ASAP7_75t_R 4
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  xor2  XOR2x2_ASAP7_75t_R 1
  xnor2 XNOR2x2_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R 2
}

# The TX region holds two thirds of the logic under a third of the groups,
# so its groups carry the set twice
set tx_units 2

# Always-on groups beside the TX region also carry clamps, the AND2 of the
# isolation clamps
set clamp_mix {
  and2  AND2x2_ASAP7_75t_R 2
}
set clamp_distance_um 25.0

set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R

# A group reaches every cell within 50 um (Manhattan) of its centre. The
# plan keeps 4 um of that for the spread of the group's cells around it.
set reach_um 50.0
set plan_reach_um 46.0
set sample_x_um 2.0
set candidate_pitch_um 4.0
set sample_rows 4

step read {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(TXE_SPARE_IN)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  source $::env(FASTROUTE_TCL)
  set ::clock_tree_built 1
  source $::env(TXE_SPARE_SDC)
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set db [ord::get_db]
set region [lindex [[$block findRegion TX] getBoundaries] 0]

proc inside_tx {x y} {
  global region
  return [expr {$x > [$region xMin] && $x < [$region xMax] && $y > [$region yMin] && $y < [$region yMax]}]
}

# Sample points on the rows, each on the supply of its place, as the
# supplies script gives it to the cells there: the end sites of every row,
# and every 2 um along every fourth row
step groups {
  set step_dbu [txe_dbu $sample_x_um]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half_site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 2}]
  set core [$block getCoreArea]
  set points_file $::env(TXE_SPARE_HOME)/points.txt
  set out [open $points_file w]
  set points 0
  foreach row [lsort -command {apply {{a b} {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a yMin] != [$box_b yMin]} {
        return [expr {[$box_a yMin] - [$box_b yMin]}]
      }
      return [expr {[$box_a xMin] - [$box_b xMin]}]
    }}} [$block getRows]] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs [list [expr {[$box xMin] + $half_site}] [expr {[$box xMax] - $half_site}]]
    if {$index % $sample_rows == 0} {
      set x [expr {int(ceil(double([$box xMin]) / $step_dbu)) * $step_dbu}]
      for {} {$x <= [$box xMax]} {incr x $step_dbu} {
        lappend xs $x
      }
    }
    foreach x $xs {
      set supply [expr {[inside_tx $x $y] ? "VDD_TX" : "VDD"}]
      puts $out [format "point %.3f %.3f %s" [txe_um $x] [txe_um $y] $supply]
      incr points
    }
  }
  close $out
  set groups_file $::env(TXE_SPARE_HOME)/groups.txt
  exec python3 $::env(TXE_ROOT)/eco/spare_groups.py --points $points_file --out $groups_file \
    --reach $plan_reach_um --pitch $candidate_pitch_um --prefix VDD_TX=tx --prefix VDD=aon >@ stdout
  set groups {}
  set file [open $groups_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^group (\S+) (\S+) (\S+) (\S+)} $line -> name supply x y]} {
      lappend groups [list $name $supply $x $y]
    }
  }
  close $file
}
count "row points" $points
count "groups on VDD_TX" [llength [lsearch -all -index 1 $groups VDD_TX]]
count "groups on VDD" [llength [lsearch -all -index 1 $groups VDD]]

# Distance from a point to the TX region, um
proc tx_distance {x y} {
  global region
  set dx [expr {max([txe_um [$region xMin]] - $x, 0, $x - [txe_um [$region xMax]])}]
  set dy [expr {max([txe_um [$region yMin]] - $y, 0, $y - [txe_um [$region yMax]])}]
  return [expr {$dx + $dy}]
}

proc group_mix {supply x y} {
  global mix clamp_mix clamp_distance_um tx_units
  if {$supply eq "VDD_TX"} {
    set doubled {}
    foreach {type master number} $mix {
      lappend doubled $type $master [expr {$number * $tx_units}]
    }
    return $doubled
  }
  if {[tx_distance $x $y] <= $clamp_distance_um} {
    return [concat $mix $clamp_mix]
  }
  return $mix
}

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

set place_only [expr {[info exists ::env(TXE_SPARE_PLACE_ONLY)] && $::env(TXE_SPARE_PLACE_ONLY) eq "1"}]
if {!$place_only} {
  step grt_start {
    global_route -start_incremental
  }
}

# Spares and ties: each group's cells start on its centre, every input on
# the group's TIELO. The TIEHI is the group's free constant 1; its net has
# no load yet, but it keeps the cell in the netlist view.
set spares {}
set tie_nets {}
array set by_type {}
step create {
  set tx_group [txe_tx_group]
  foreach group $groups {
    lassign $group name supply x y
    set cells {}
    foreach {type master number} [concat [group_mix $supply $x $y] [list tielo $tie_low 1 tiehi $tie_high 1]] {
      set lib_cell [$db findMaster $master]
      if {$lib_cell eq "NULL"} {
        error "spare: no master $master"
      }
      for {set n 0} {$n < $number} {incr n} {
        set inst [odb::dbInst_create $block $lib_cell spare_${name}_${type}_$n]
        if {$inst eq "NULL"} {
          error "spare: cannot create spare_${name}_${type}_$n"
        }
        $inst setLocation [txe_dbu $x] [txe_dbu $y]
        $inst setPlacementStatus PLACED
        if {$supply eq "VDD_TX"} {
          $tx_group addInst $inst
        }
        lappend cells $inst
        incr by_type($type,$supply)
      }
    }
    set low [odb::dbNet_create $block spare_${name}_tielo]
    [[$block findInst spare_${name}_tielo_0] findITerm L] connect $low
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    lappend tie_nets $low
    set high [odb::dbNet_create $block spare_${name}_tiehi]
    [[$block findInst spare_${name}_tiehi_0] findITerm H] connect $high
    lappend tie_nets $high
    set spares [concat $spares $cells]
  }
}
count "spare cells with ties" [llength $spares]
count "tie nets" [llength $tie_nets]
foreach key [lsort [array names by_type]] {
  count "cells $key" $by_type($key)
}

# Legalisation of the spares with every other cell locked
step legalise {
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Supply pins by place, then each spare checked against its group's rail
step supplies {
  source $::env(TXE_FLOW)/supplies.tcl
  set on_vdd 0
  set on_vdd_tx 0
  foreach inst $spares {
    regexp {^spare_([a-z]+)\d+_} [$inst getName] -> prefix
    set wanted [expr {$prefix eq "tx" ? "VDD_TX" : "VDD"}]
    set net [[$inst findITerm VDD] getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      error "spare: [$inst getName] is not on $wanted"
    }
    if {[[[$inst findITerm VSS] getNet] getName] ne "VSS"} {
      error "spare: [$inst getName] is not on VSS"
    }
    if {$wanted eq "VDD_TX"} {
      incr on_vdd_tx
    } else {
      incr on_vdd
    }
  }
}
count "spares on VDD_TX" $on_vdd_tx
count "spares on VDD" $on_vdd

# Kept as they are by later repairs
step dont_touch {
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# Cells moved and nets whose pins changed; only the tie nets should be new
step touched_nets {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
      lassign $before($name) master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        incr moved
      }
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set now [lsort -integer [concat \
      [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]]
    if {![info exists terminals($name)] || $terminals($name) ne $now} {
      lappend changed $name
    }
  }
}
count "cells moved" $moved
count "nets with new pins" [llength $changed]
if {$moved != 0 || [llength $changed] != [llength $tie_nets]} {
  error "spare: $moved cells moved and [llength $changed] nets changed, against [llength $tie_nets] tie nets"
}

if {$place_only} {
  write_db $::env(TXE_SPARE_OUT)
  utl::report "spare: placed only, written to $::env(TXE_SPARE_OUT)"
  exit
}

step grt_end {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare.rpt
}

set drc_file $::env(REPORTS_DIR)/spare_drc.rpt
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
  write_db $::env(RESULTS_DIR)/spare_failed.odb
  error "spare: $violations routing violations, $unrouted nets unrouted"
}

step antennas {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/spare_antennas.log]
}
count "antenna violations" $antennas

step fill {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  source $::env(TXE_FLOW)/supplies.tcl
}

step write {
  write_db $::env(TXE_SPARE_OUT)
}

step extract {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TXE_SPARE_OUT_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TXE_SPARE_OUT_SPEF)
  }
}

step timing {
  txe_report_timing spare
}
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
count "setup wns (ps)" [format %.1f $setup_wns]
count "hold wns (ps)" [format %.1f $hold_wns]

# Counts, step times and the spares
set out [open $::env(REPORTS_DIR)/spare.txt w]
puts $out "# Spare stage, written by eco/spare_edit.tcl"
puts $out "input  $::env(TXE_SPARE_IN)"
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
puts $out "# spares"
foreach inst $spares {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
close $out

# Neighbours that the router moved can cost the little margin that
# release 1.2 has, so a negative slack stops the stage
if {$setup_wns < 0 || $hold_wns < 0} {
  error "spare: setup wns [format %.1f $setup_wns] ps, hold wns [format %.1f $hold_wns] ps after routing"
}
