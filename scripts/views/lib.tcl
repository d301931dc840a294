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
# count into every arc from the clock ports
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set undriven [views_path check/txe_${mode}_model.sdc]
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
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
if {[regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
  views_fail $step "$raw has no area"
}
set channel [open [views_path txe_${mode}_$corner.lib] w]
puts -nonewline $channel $text
close $channel
puts "$step: [views_path txe_${mode}_$corner.lib]"
