# Timing model of one mode and corner against the design at that corner:
# pins, an arc for each port that the design times, clock-to-output against
# the design's arrival. Exits 1 on any difference, and when it can't run.
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] verilog.tcl]

set step check_lib
set mode [views_env $step TXE_VIEW_MODE]
set corner [views_env $step TXE_VIEW_CORNER]
set model [views_path txe_${mode}_$corner.lib]
set view [views_path txe_$mode.sdc]
set verilog [views_path txe.v]
foreach file [list $model $view $verilog] {
  if {![file readable $file]} {
    views_fail $step "no file $file"
  }
}

set faults {}
proc fault {text} {
  global faults
  if {[llength $faults] < 20} {
    puts "$::step: $text"
  }
  lappend faults $text
}

# The model's clock-to-output tables: the smallest load of each output and
# the latest value at it, by output transition
set channel [open $model]
set text [read $channel]
close $channel
set tables {}
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set table ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table]} {
  } elseif {[regexp {index_1\("\s*([-0-9.eE]+)} $line -> load]} {
  } elseif {[regexp {values\("\s*([-0-9.eE]+)} $line -> value] && $table in {cell_rise cell_fall} && $type in {rising_edge falling_edge}} {
    set key [list $pin [expr {$table eq "cell_rise" ? "^" : "v"}]]
    if {![dict exists $tables $key] || $value > [lindex [dict get $tables $key] 1]} {
      dict set tables $key [list $load $value]
    }
  }
}

# The design at this corner, constrained as the model was made: without
# driving cells, and with each output at its table's smallest load. The
# loads are set before the SPEF is read, since a load set later is timed
# wrongly.
views_read_libraries $step [list $corner]
views_read_db $step
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set undriven [views_path check/txe_${mode}_${corner}_check.sdc]
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|load)\M}] "\n"]
close $channel
read_sdc $undriven
dict for {key entry} $tables {
  set_load [lindex $entry 0] [get_ports [lindex $key 0]]
}
views_read_parasitics $step [list $corner]
set_propagated_clock [all_clocks]

if {[catch {read_liberty $model} message]} {
  puts "$step: OpenSTA can't read $model: $message"
  puts "$step: FAIL"
  exit 1
}
set cell [get_lib_cells -quiet txe_${mode}_$corner/txe]
if {$cell eq ""} {
  views_fail $step "$model holds no cell txe_${mode}_$corner/txe"
}

# Pins against the netlist's ports
set ports [dict get [views_read_verilog $verilog] ports]
set model_pins {}
foreach {all name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {
  dict set model_pins $name 1
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
    if {![regexp "\\n\\s*pg_pin\\(\"[$bterm getName]\"\\)" $text]} {
      fault "supply [$bterm getName] is no pg_pin"
    }
  }
}
foreach name [dict keys $ports] {
  if {$name ni $supplies && ![dict exists $model_pins $name]} {
    fault "port $name has no pin"
  }
}
foreach name [dict keys $model_pins] {
  if {![dict exists $ports $name] || $name in $supplies} {
    fault "pin $name is no signal port of the netlist"
  }
}

# Arcs of the model by port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [[$arc_set to] name]
  set role [$arc_set role]
  if {$from eq "NULL"} {
    continue
  }
  set from [$from name]
  if {$role in {setup hold}} {
    dict lappend arcs $to $role
    set related $from
  } else {
    dict lappend arcs $from $role
    dict lappend arcs $to $role
    set related [expr {$role eq "combinational" ? "" : $from}]
  }
  if {$related ne "" && ![dict exists $clock_ports $related]} {
    fault "$role arc $from -> $to is related to $related, which is no clock port in $mode"
  }
}

# Ports that the design times in this mode
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $supplies || [dict exists $clock_ports $name]} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay min_max -group_path_count 1]
  set has_arc [dict exists $arcs $name]
  if {[llength $paths] > 0} {
    incr timed
    if {!$has_arc} {
      fault "$name is timed in the design but has no arc"
    }
  } elseif {$has_arc} {
    fault "$name has arcs [lsort -unique [dict get $arcs $name]] but no timed path in the design"
  }
}

# Clock to output: each output's model table at its smallest load against
# the design's latest arrival from a register at that load, with the clock
# ports undriven and no derates, as the model is made. write_timing_model
# builds each table from the output driver's own table, which leaves it a
# little off the path's delay, so 5 ps or 3% is allowed. A model made with
# several corners loaded, with the clock ports' driving cells, or with its
# tables left over the whole net's capacitance is well outside that.
set tolerance_ps 5.0
set tolerance_share 0.03
unset_timing_derate
set_false_path -from [all_inputs]
set compared 0
set largest 0.0
set largest_ps 0.0
dict for {key entry} $tables {
  lassign $key name mark
  set option [expr {$mark eq "^" ? "-rise_to" : "-fall_to"}]
  set ends [find_timing_paths $option [get_ports $name] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    fault "$name $mark: the model has clock to output, the design no path from a register"
    continue
  }
  set path [[lindex $ends 0] path]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
    views_fail $step "unparsed path tag [$path tag]"
  }
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
  set design [expr {[sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] - $edge_time}]
  set model_value [lindex $entry 1]
  set difference [expr {abs($model_value - $design)}]
  set allowed [expr {max($tolerance_ps, $tolerance_share * abs($design))}]
  set largest [expr {max($largest, $difference / $allowed)}]
  set largest_ps [expr {max($largest_ps, $difference)}]
  if {$difference > $allowed} {
    fault [format "%s %s: model %.1f ps, design %.1f ps from %s" $name $mark $model_value $design $clock]
  }
  incr compared
}

set counts {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr counts [$arc_set role]
}
puts "$step: $model: [dict size $model_pins] signal pins, supplies [join $supplies {, }]; arcs $counts"
puts "$step: $timed ports timed in the design"
puts [format "%s: %d clock-to-output tables against the design, differences up to %.1f ps, %.0f%% of the allowed" $step $compared $largest_ps [expr {100 * $largest}]]
if {[llength $faults] > 0} {
  puts "$step: FAIL ([llength $faults] faults)"
  exit 1
}
puts "$step: PASS"
