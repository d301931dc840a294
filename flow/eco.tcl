# ECO round on a routed database under one mode's constraints: slew
# repeaters, repair_design, setup and hold repair, then legalisation of
# the new and resized cells and detailed routing of only the nets that they
# touched. Run by make eco through the flow's 'run' target, once under the
# shift constraints and once under the functional ones.
#
#   TXE_ECO_IN        routed database
#   TXE_ECO_SPEF      its parasitics; without it the round extracts them
#                     into TXE_ECO_OUT_SPEF, reports timing and stops
#   TXE_ECO_OUT       database written, routed and filled
#   TXE_ECO_OUT_SPEF  parasitics of the database written
#   TXE_ECO_SDC       the flow's constraints of the mode
#   TXE_ECO_TAG       name of the round in the reports: timing_TAG_before.txt,
#                     timing_TAG.txt and eco_TAG.txt (counts and step times)
#   TXE_ECO_REPAIR    0 to report the timing only and write the input unchanged
#   TXE_ECO_CLOCK     1 to tune clk_core's taps and the other clocks' roots
#                     on the input's parasitics first (flow/clock_tune.tcl)
#
# Extraction rewrites the wires that it reads (it drops the router's
# patches), so no session extracts before it routes: the repair reads the
# parasitics that the previous session wrote after its database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/report_timing.tcl
source $::env(TXE_FLOW)/slew_repeaters.tcl
source $::env(TXE_FLOW)/clamps.tcl

foreach name {TXE_ECO_IN TXE_ECO_OUT_SPEF TXE_ECO_SDC TXE_ECO_TAG} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set ::txe_eco_tag $::env(TXE_ECO_TAG)
set tag $::txe_eco_tag
set ::txe_eco_steps {}
set ::txe_eco_counts {}
set ::txe_eco_start [clock milliseconds]

# Peak resident memory of this session in GB
proc txe_peak_gb {} {
  set file [open /proc/self/status]
  set text [read $file]
  close $file
  if {![regexp {VmHWM:\s+(\d+)} $text -> kb]} {
    return 0.0
  }
  return [expr {$kb / 1048576.0}]
}

# Runs a step in the caller's scope and records its wall time
proc txe_eco_step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::txe_eco_steps [list $name $seconds [txe_peak_gb]]
  utl::report [format "eco %s: %s %.1f s, peak %.1f GB" $::txe_eco_tag $name $seconds [txe_peak_gb]]
}

proc txe_eco_count {name value} {
  lappend ::txe_eco_counts [list $name $value]
  utl::report "eco $::txe_eco_tag: $name $value"
}

# Counts and step times of the round, in its log and in eco_TAG.txt
proc txe_eco_summary {outcome} {
  set total [expr {([clock milliseconds] - $::txe_eco_start) / 1000.0}]
  set out [open $::env(REPORTS_DIR)/eco_$::txe_eco_tag.txt w]
  puts $out "# ECO round $::txe_eco_tag, written by flow/eco.tcl"
  puts $out "input  $::env(TXE_ECO_IN)"
  puts $out "result $outcome"
  foreach entry $::txe_eco_counts {
    puts $out [format "%-28s %s" {*}$entry]
  }
  puts $out ""
  puts $out [format "%-28s %10s %8s" step seconds peak_gb]
  foreach entry $::txe_eco_steps {
    puts $out [format "%-28s %10.1f %8.1f" {*}$entry]
  }
  puts $out [format "%-28s %10.1f %8.1f" total $total [txe_peak_gb]]
  close $out
  utl::report [format "eco %s: %s, %.1f min in all, peak %.1f GB" $::txe_eco_tag $outcome [expr {$total / 60.0}] [txe_peak_gb]]
}

# The kit has one extraction rule set, so each corner reads the same file
proc txe_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc txe_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  txe_read_parasitics $spef
}

txe_eco_step read {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(TXE_ECO_IN)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  # Routing layers and global-route adjustments as in the flow's routing
  source $::env(FASTROUTE_TCL)
  set ::clock_tree_built 1
  source $::env(TXE_ECO_SDC)
  set_propagated_clock [all_clocks]
}

# Parasitics of the input only
if {![info exists ::env(TXE_ECO_SPEF)]} {
  txe_eco_step extract {
    txe_extract $::env(TXE_ECO_OUT_SPEF)
  }
  txe_eco_step timing {
    txe_report_timing $tag
  }
  txe_eco_summary "parasitics written to $::env(TXE_ECO_OUT_SPEF)"
  exit
}
if {![info exists ::env(TXE_ECO_OUT)]} {
  error "eco: TXE_ECO_OUT is not set"
}

txe_eco_step parasitics {
  txe_read_parasitics $::env(TXE_ECO_SPEF)
}
txe_eco_step timing_before {
  txe_report_timing ${tag}_before
}

# What there is to repair
set margin $::env(HOLD_SLACK_MARGIN)
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
txe_eco_step find_slew_repeaters {
  set far [txe_slew_repeater_loads]
}
txe_eco_count "setup wns before (ps)" [format %.1f $setup_wns]
txe_eco_count "hold wns before (ps)" [format %.1f $hold_wns]
txe_eco_count "slew violations before" $slew_pins
txe_eco_count "cap violations before" $cap_pins
txe_eco_count "nets for slew repeaters" [dict size $far]

set repair 1
if {[info exists ::env(TXE_ECO_REPAIR)] && $::env(TXE_ECO_REPAIR) eq "0"} {
  set repair 0
}
set tune [expr {[info exists ::env(TXE_ECO_CLOCK)] && $::env(TXE_ECO_CLOCK) eq "1"}]
source $::env(TXE_FLOW)/clock_split.tcl
set ::txe_split_min_sinks 2
set clock_limit 55.0
if {[info exists ::env(TXE_ECO_CLOCK_SLEW_PS)]} {
  set clock_limit $::env(TXE_ECO_CLOCK_SLEW_PS)
}
set clock_pins [txe_clock_pins_over $clock_limit]
txe_eco_count "clock pins over $clock_limit ps before" $clock_pins
set split [expr {$tune || $clock_pins > 0}]
set work [expr {$split || $setup_wns < 0 || $hold_wns < 0 || $slew_pins > 0 || $cap_pins > 0 || [dict size $far] > 0}]
if {!$repair || !$work} {
  txe_eco_step copy {
    file copy -force $::env(TXE_ECO_IN) $::env(TXE_ECO_OUT)
    file copy -force $::env(TXE_ECO_SPEF) $::env(TXE_ECO_OUT_SPEF)
  }
  txe_eco_count "nets routed again" 0
  if {!$repair} {
    txe_eco_summary "repair not asked for; input written unchanged"
  } else {
    txe_eco_summary "nothing to repair; input written unchanged"
  }
  exit
}

set block [ord::get_db_block]

txe_eco_step remove_fillers {
  remove_fillers
}

# Every instance and the terminals of every signal net before the edits
txe_eco_step snapshot {
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  array set terminals {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terminals([$net getName]) [lsort -integer [concat \
      [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]]
  }
}

txe_eco_step grt_start {
  global_route -start_incremental
}

# Clock tap tuning first, so that the repairs below time the new tree
if {$tune} {
  txe_eco_step clock_tune {
    source $::env(TXE_FLOW)/clock_tune.tcl
    lassign [txe_tune_clocks] pads_added pads_removed
  }
  txe_eco_count "clock pads added" $pads_added
  txe_eco_count "clock pads taken out" $pads_removed
  txe_eco_step clock_leaves {
    source $::env(TXE_FLOW)/clock_leaves.tcl
    set leaves_moved [txe_move_leaf_drivers]
  }
  txe_eco_count "clock leaf drivers moved" $leaves_moved
}

# Clock nets whose pins read over the limit at the slow corner on the
# extracted wires are cut once more in every round (flow/clock_split.tcl):
# a copy of the gate on the tree's nearest leaf, or a buffer of the same
# cell on the same input. Each round reads the wires that the round before
# it routed, so that sign-off's 60 ps bar at TT holds with the new wires.
if {$split} {
  txe_eco_step clock_split {
    set split_cells [llength [txe_split_slow_clock_leaves 0 0 $clock_limit]]
  }
  txe_eco_count "clock nets cut" $split_cells
}

# Repeaters first, while the routed nets still have their parasitics; then
# slew and capacitance, setup and hold. Setup repair keeps the buffers it
# finds: under one mode's constraints it would take out hold buffers that
# the other mode's round put in.
txe_eco_step slew_repeaters {
  set repeaters [txe_add_slew_repeaters $far]
}
txe_eco_step repair_design {
  repair_design_helper
}
txe_eco_step repair_setup {
  txe_with_clamps_held {repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose}
}
txe_eco_step repair_hold {
  repair_timing -hold -hold_margin $margin -verbose
}

# 1 when two masters have the same pins in the same places, as the
# threshold-voltage variants of a cell do
proc txe_same_pins {name_a name_b} {
  set db [ord::get_db]
  set a [$db findMaster $name_a]
  set b [$db findMaster $name_b]
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box_a [$mterm getBBox]
    set box_b [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box_a $side] != [$box_b $side]} {
        return 0
      }
    }
  }
  return 1
}

# Cells left as they were are locked while the new and resized ones are
# assigned to their domain and legalised around them
txe_eco_step legalise {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [lindex $before($name) 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Nets whose pins were added, removed or moved: those of new cells, of
# moved cells, of resized cells whose pins differ, and every net whose
# terminals changed
txe_eco_step touched_nets {
  set added 0
  set resized 0
  set resized_in_place 0
  set moved 0
  set changed {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      incr added
      lappend changed $inst
      continue
    }
    dict set present $name 1
    lassign $before($name) master location orient
    set now [[$inst getMaster] getName]
    set pins_moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
    if {$pins_moved} {
      incr moved
    }
    if {$now ne $master} {
      incr resized
      if {!$pins_moved && [txe_same_pins $master $now]} {
        incr resized_in_place
        continue
      }
      set pins_moved 1
    }
    if {$pins_moved} {
      lappend changed $inst
    }
  }
  set removed [expr {[array size before] - [dict size $present]}]
  set touched [dict create]
  foreach inst $changed {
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
  # Nets that stopped an earlier attempt of this round (a pin without an
  # access point, DRT-1231) lose their wires too
  set freed 0
  if {[info exists ::env(TXE_ECO_FREE)] && [file exists $::env(TXE_ECO_FREE)]} {
    set file [open $::env(TXE_ECO_FREE)]
    foreach name [split [string trim [read $file]] "\n"] {
      if {$name ne "" && [$block findNet $name] ne "NULL" && ![dict exists $touched $name]} {
        dict set touched $name 1
        incr freed
      }
    }
    close $file
  }
  set destroyed 0
  dict for {name unused} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  array unset before
  array unset terminals
}
txe_eco_count "cells added" $added
txe_eco_count "cells resized" $resized
txe_eco_count "cells resized in place" $resized_in_place
txe_eco_count "cells moved" $moved
txe_eco_count "cells removed" $removed
txe_eco_count "slew repeaters" [llength $repeaters]
txe_eco_count "nets touched" [expr {[dict size $touched] - $freed}]
txe_eco_count "nets freed after an earlier attempt" $freed
txe_eco_count "wires removed" $destroyed

txe_eco_step grt_end {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$tag.rpt
}

# Signal nets that the detailed router will route
proc txe_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# Nets named in the router's log (DRT-1231, a pin without an access point)
# or in its violation report: these are routed again, touched or not
proc txe_nets_to_free {log_file drc_file} {
  set block [ord::get_db_block]
  set names {}
  if {[file exists $log_file]} {
    set file [open $log_file]
    set text [read $file]
    close $file
    foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names $name
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set routed [txe_unrouted_nets]
txe_eco_count "nets to route" $routed

set drc_file $::env(REPORTS_DIR)/eco_${tag}_drc.rpt
# The router with the flow's settings of the route stage. It rips up only
# what conflicts with the nets that have no wires.
set route_args [list -output_drc $drc_file -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set log $::env(LOG_DIR)/eco_${tag}_route.log
file delete $drc_file
set start [clock milliseconds]
utl::teeFileBegin $log
set failed [catch {detailed_route {*}$route_args} message]
utl::teeFileEnd
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
lappend ::txe_eco_steps [list detailed_route $seconds [txe_peak_gb]]
utl::report [format "eco %s: detailed_route %.1f s, peak %.1f GB" $tag $seconds [txe_peak_gb]]
set violations [expr {$failed ? -1 : [drt::detailed_route_num_drvs]}]
txe_eco_count "nets routed again" $routed
txe_eco_count "route violations" $violations

# A second call of the router in the same session starts from the state of
# the first, so the nets that stopped it (DRT-1231) or kept violations are
# added to this round's list of nets to free, and the recipe runs the round
# again in a fresh session
if {$violations != 0} {
  set nets [txe_nets_to_free $log $drc_file]
  set names {}
  if {[info exists ::env(TXE_ECO_FREE)] && [file exists $::env(TXE_ECO_FREE)]} {
    set file [open $::env(TXE_ECO_FREE)]
    set names [split [string trim [read $file]] "\n"]
    close $file
  }
  set before_count [llength [lsort -unique $names]]
  foreach net $nets {
    lappend names [$net getName]
  }
  set names [lsort -unique [lsearch -all -inline -not -exact $names ""]]
  if {![info exists ::env(TXE_ECO_FREE)] || [llength $names] == $before_count} {
    txe_eco_summary "detailed routing stopped: $violations violations, no new net to free"
    error "eco $tag: detailed routing stopped ($message), no new net to free"
  }
  set file [open $::env(TXE_ECO_FREE) w]
  puts $file [join $names "\n"]
  close $file
  txe_eco_count "nets to free in the next attempt" [expr {[llength $names] - $before_count}]
  txe_eco_summary "detailed routing stopped: $violations violations; [llength $names] nets to free in the next attempt"
  error "eco $tag: detailed routing stopped ($message); [expr {[llength $names] - $before_count}] more nets listed in $::env(TXE_ECO_FREE)"
}
set unrouted [txe_unrouted_nets]
if {$unrouted > 0} {
  write_db $::env(RESULTS_DIR)/eco_${tag}_failed.odb
  txe_eco_summary "$unrouted nets unrouted"
  error "eco $tag: $unrouted nets unrouted (eco_${tag}_failed.odb)"
}
txe_eco_step antennas {
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_${tag}_antennas.log]
}
txe_eco_count "antenna violations" $antennas

# Fill on the supply of its place
txe_eco_step fill {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  source $::env(TXE_FLOW)/supplies.tcl
}
txe_eco_step write {
  write_db $::env(TXE_ECO_OUT)
}
txe_eco_step extract {
  txe_extract $::env(TXE_ECO_OUT_SPEF)
}
txe_eco_step timing_after {
  txe_report_timing $tag
}
txe_eco_count "setup wns after (ps)" [format %.1f [sta::worst_slack -max]]
txe_eco_count "hold wns after (ps)" [format %.1f [sta::worst_slack -min]]
txe_eco_summary "written to $::env(TXE_ECO_OUT)"
