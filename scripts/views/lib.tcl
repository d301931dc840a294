# Timing model of one mode at one corner
source [file join [file dirname [info script]] session.tcl]

set step lib
set mode [views_env $step TXE_VIEW_MODE]
set corner [views_env $step TXE_VIEW_CORNER]

# One corner a session: with several loaded, write_timing_model gives every
# model the slow corner's clock to output
views_read_libraries $step [list $corner]
views_read_db $step
views_read_parasitics $step [list $corner]

set view [views_path txe_$mode.sdc]
if {![file readable $view]} {
  views_fail $step "no constraints view $view"
}
# The mode's view without set_driving_cell, which write_timing_model would
# count into every arc from the clock ports, and without set_load, which it
# puts aside itself: a load changed after the SPEF is read is timed wrongly
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set undriven [views_path check/txe_${mode}_model.sdc]
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|load)\M}] "\n"]
close $channel
read_sdc $undriven
set_propagated_clock [all_clocks]

# The model would hold any source latency too
set_clock_latency -source 0 [all_clocks]

set raw [views_path check/txe_${mode}_${corner}_raw.lib]
write_timing_model -library_name txe_${mode}_$corner -cell_name txe $raw

# The writer gives the supply ports as plain inputs and leaves the area
# without its semicolon: the supplies become pg_pin groups on voltage maps
# at the library's voltage, and the area gets its semicolon
set channel [open $raw]
set text [read $channel]
close $channel
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text nominal indent voltage]} {
  views_fail $step "$raw has no nom_voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append maps "\n${indent}voltage_map ($name, $level);"
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {[regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $role;\n\\1}" text] != 1} {
    views_fail $step "$raw has no plain pin $name"
  }
}
set text [string map [list $nominal "$nominal$maps"] $text]

# The writer's output tables run over the whole net's capacitance, the
# block's own wire from the output driver to the pin included, while a
# parent sees only its own load on the pin. Each table is evaluated again
# at the block's wire plus the parent's load, along its own axis, as the
# timer interpolates it (linearly, and beyond the last point too).
proc interpolate {axis values at} {
  set last [expr {[llength $axis] - 1}]
  set segment 0
  while {$segment < $last - 1 && $at > [lindex $axis $segment+1]} {
    incr segment
  }
  lassign [lrange $axis $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}
set own_wire {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {$net eq ""} {
    views_fail $step "no net for output [$bterm getName]"
  }
  dict set own_wire [$bterm getName] [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}
set lines {}
set pin ""
set axis {}
set moved 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set axis {}
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line]} {
    set axis {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
    set axis [split [string map {" " ""} $numbers] ","]
  } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent numbers rest] && [llength $axis] > 1 && [dict exists $own_wire $pin]} {
    set values [split [string map {" " ""} $numbers] ","]
    set wire [dict get $own_wire $pin]
    set line "${indent}values(\"[join [lmap load $axis {format %.5f [interpolate $axis $values [expr {$wire + $load}]]}] ,]\")$rest"
    incr moved
  }
  lappend lines $line
}
set text [join $lines "\n"]
set widest [lrange [lsort -stride 2 -index 1 -real -decreasing $own_wire] 0 1]
puts [format "%s: %d output tables moved by the block's own output wire, the widest %.2f fF (%s)" $step $moved [lindex $widest 1] [lindex $widest 0]]
if {[regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
  views_fail $step "$raw has no area"
}
set channel [open [views_path txe_${mode}_$corner.lib] w]
puts -nonewline $channel $text
close $channel
puts "$step: [views_path txe_${mode}_$corner.lib]"
