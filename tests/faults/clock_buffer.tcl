# Deliberate bad input for scripts/check_clocks.tcl: a copy of a clock tree
# database in which the clock buffer that drives the most register clock
# pins of one clock is removed, and its loads hang on its input net
# (openroad; TXE_ODB names the database, TXE_FAULT_ODB the copy to write,
# TXE_FAULT_CLOCK the clock, clk_dac unless given).
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

# Tree buffers below the clock, through the clock gate, by the register
# clock pins that each drives
proc leaves {net} {
  global counts
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF\w*_ASAP7} $master] || [string match "ICG*" $master]} {
      set output [$inst findITerm [expr {[string match "ICG*" $master] ? "GCLK" : "Y"}]]
      set below [$output getNet]
      if {$below eq "NULL"} {
        continue
      }
      set pins 0
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [$load isClocked] && [[[$load getInst] getMaster] isSequential]} {
          incr pins
        }
      }
      if {[regexp {^BUF} $master]} {
        dict set counts [$inst getName] $pins
      }
      leaves $below
    }
  }
}

set clock [expr {[info exists ::env(TXE_FAULT_CLOCK)] ? $::env(TXE_FAULT_CLOCK) : "clk_dac"}]
set counts {}
leaves [[$block findBTerm $clock] getNet]
if {[dict size $counts] == 0} {
  puts "clock_buffer: no buffer below $clock"
  exit 1
}
set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set inst [$block findInst $chosen]
set input [[$inst findITerm A] getNet]
set output [[$inst findITerm Y] getNet]
puts "clock_buffer: $chosen ([[$inst getMaster] getName], [dict get $counts $chosen] register clock pins on [$output getName]) removed, its loads moved to [$input getName]"
foreach load [$output getITerms] {
  if {[$load getInst] ne $inst} {
    $load disconnect
    $load connect $input
  }
}
odb::dbInst_destroy $inst
odb::dbNet_destroy $output
write_db $::env(TXE_FAULT_ODB)
