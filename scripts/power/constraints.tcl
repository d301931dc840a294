# Functional constraints, and their port drivers, loads and case analysis
# for the power session, which must hold no clock
if {![info exists ::env(TXE_ROOT)] || $::env(TXE_ROOT) eq ""} {
  power_fail "TXE_ROOT is not set"
}

# The port budgets count from the mean clock arrival, which exists once the
# tree is built, so from the clock tree stage (4_*) on
set ::clock_tree_built [expr {![regexp {^[123]_} [file tail $::env(POWER_DB)]]}]
read_sdc $::env(TXE_ROOT)/constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set written [file join $::env(POWER_WORK) func_written.sdc]
write_sdc $written
set handle [open $written]
set text [string map {"\\\n" " "} [read $handle]]
close $handle
set ports [open [file join $::env(POWER_WORK) ports.sdc] w]
set count 0
foreach line [split $text \n] {
  if {[regexp {^(set_units|set_load|set_drive|set_driving_cell|set_input_transition|set_case_analysis)\s} $line]} {
    puts $ports $line
    incr count
  }
}
close $ports
if {![regexp -line {^set_driving_cell .*clk_core} $text] || ![regexp -line {^set_load } $text]} {
  power_fail "the written constraints hold no port driver or load"
}
puts "POWER constraints $count port lines written to [file join $::env(POWER_WORK) ports.sdc]"
