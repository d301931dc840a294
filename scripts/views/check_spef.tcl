# Parasitics view of one corner, read onto the netlist view: every signal
# net annotated. Exits 1 on any unannotated net, and when it can't run.
source [file join [file dirname [info script]] session.tcl]

set step check_spef
set corner [views_env $step TXE_VIEW_CORNER]
set verilog [views_path txe.v]
if {![file readable $verilog]} {
  views_fail $step "no netlist $verilog"
}

read_lef [views_env $step TECH_LEF]
read_lef [views_env $step SC_LEF]
foreach lef [views_env $step ADDITIONAL_LEFS] {
  read_lef $lef
}
views_read_libraries $step [list $corner]
read_verilog $verilog
link_design txe

# Supply ports: those whose net reaches a supply pin of a cell
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
      break
    }
  }
}

set failed 0
set file [views_path txe_$corner.spef]
if {![file readable $file]} {
  views_fail $step "no parasitics $file"
}

# Read as an integrator reads it: the netlist escapes the slash in a flat
# name, and the file's divider '|' leaves the slash a part of the name
read_spef $file
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# The report lists the drivers of each kind under its count; the supply
# ports are drivers of no signal net
set kind ""
set found {}
foreach line [split $report "\n"] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
    dict set found $kind {}
  } elseif {$kind ne "" && [string trim $line] ne "" && [string trim $line] ni $supplies} {
    dict lappend found $kind [string trim $line]
  }
}
if {[dict size $found] != 2} {
  views_fail $step "unparsed annotation report for $file: $report"
}

# A driver whose net reaches nothing (an unused input, a dummy clock load's
# output) has no wire to extract
proc loads_of {driver} {
  set bterm [[ord::get_db_block] findBTerm $driver]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      return -1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set net [sta::sta_to_db_net $net]
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
set unloaded 0
dict for {kind drivers} $found {
  set missing {}
  foreach driver $drivers {
    set loads [loads_of $driver]
    if {$loads < 0} {
      views_fail $step "unknown driver $driver in the annotation report"
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  }
  puts "$step: $corner: [llength $missing] $kind drivers of signal nets with loads"
  foreach driver [lrange $missing 0 9] {
    puts "$step: $corner:   $driver"
  }
  if {[llength $missing] > 0} {
    set failed 1
  }
}
puts "$step: $corner: $unloaded drivers without a load, and so without a wire"
set nets [expr {[llength [[ord::get_db_block] getNets]] - [llength $supplies]}]
puts "$step: $corner: $nets signal nets in the netlist, supplies [join $supplies {, }]"
if {$failed || $nets == 0} {
  puts "$step: FAIL"
  exit 1
}
puts "$step: PASS"
