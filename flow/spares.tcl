# Spare cells placed and tied before global routing, every other cell locked
source $::env(TXE_FLOW)/plan.tcl

set steps {}
set counts {}
set run_start [clock milliseconds]

proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::steps [list $name $seconds]
  utl::report [format "spares: %s %.1f s" $name $seconds]
}

proc count {name value} {
  lappend ::counts [list $name $value]
  utl::report "spares: $name $value"
}

# One group's cells: type, master, count. The flip-flop is the registers'
# own scan type, and the gates are RVT, the flavour of most of the logic.
# The kit has no 2:1 mux, so AO22 with one of the inverters on the select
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

# Always-on groups beside the TX region also carry the clamp cell
set clamp_mix {
  and2  AND2x2_ASAP7_75t_R 2
}
set clamp_distance_um 25.0

set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R

# A group reaches every cell within 50 um (Manhattan) of its centre. The
# plan keeps 4 um of that for the spread of the group's cells around it.
set plan_reach_um 46.0
set sample_x_um 2.0
set candidate_pitch_um 4.0
set sample_rows 4

set input $::env(RESULTS_DIR)/4_3_route_repair.odb
if {[info exists ::env(TXE_SPARES_IN)]} {
  set input $::env(TXE_SPARES_IN)
}
set output $::env(RESULTS_DIR)/4_4_spares.odb

step read {
  read_db $input
}

set block [ord::get_db_block]
set db [ord::get_db]
set region [lindex [[$block findRegion TX] getBoundaries] 0]

proc inside_tx {x y} {
  global region
  return [expr {$x > [$region xMin] && $x < [$region xMax] && $y > [$region yMin] && $y < [$region yMax]}]
}

# Sample points on the rows, each on the supply that flow/supplies.tcl
# gives to a cell there: the end sites of every row, and every 2 um along
# every fourth row
step groups {
  set step_dbu [txe_dbu $sample_x_um]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set half_site [expr {[$site getWidth] / 2}]
  set core [$block getCoreArea]
  set points_file $::env(OBJECTS_DIR)/spare_points.txt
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

  set groups_file $::env(REPORTS_DIR)/spare_groups.txt
  exec python3 $::env(TXE_FLOW)/spare_groups.py --points $points_file --out $groups_file \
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

# Each group's spares and ties start on its centre, every input on the
# group's TIELO. The TIEHI is the group's free constant 1. Its net has no
# load yet, but it keeps the cell in the netlist view.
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
        error "spares: no master $master"
      }
      for {set n 0} {$n < $number} {incr n} {
        set inst [odb::dbInst_create $block $lib_cell spare_${name}_${type}_$n]
        if {$inst eq "NULL"} {
          error "spares: cannot create spare_${name}_${type}_$n"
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

# Legalisation of the spares alone. The VDD_TX groups are in the TX
# region's group, so the legaliser keeps them inside it.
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

# Supply pins by place, then each spare held to its group's rail
step supplies {
  source $::env(TXE_FLOW)/supplies.tcl
  set on_vdd 0
  set on_vdd_tx 0
  foreach inst $spares {
    regexp {^spare_([a-z]+)\d+_} [$inst getName] -> prefix
    set wanted [expr {$prefix eq "tx" ? "VDD_TX" : "VDD"}]
    set net [[$inst findITerm VDD] getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      error "spares: [$inst getName] is not on $wanted"
    }
    if {[[[$inst findITerm VSS] getNet] getName] ne "VSS"} {
      error "spares: [$inst getName] is not on VSS"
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

# The spares are fixed, so that no later legalisation moves them, and
# dont_touch with their tie nets, so that no repair resizes, removes or
# buffers them. A dont_touch flip-flop stops the tree builder (ODB-0370),
# so the stage runs after the clock tree.
step dont_touch {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# Cells moved and nets whose pins changed; only the tie nets may be new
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
  error "spares: $moved cells moved and [llength $changed] nets changed, against [llength $tie_nets] tie nets"
}

step write {
  write_db $output
  file copy -force $output $::env(RESULTS_DIR)/4_cts.odb
}

# Counts, step times and the spares
set out [open $::env(REPORTS_DIR)/4_4_spares.txt w]
puts $out "# Spare stage, written by flow/spares.tcl"
puts $out "input  $input"
puts $out "output $output"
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
