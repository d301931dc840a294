# Netlist view: logic cells with their supply pins
source [file join [file dirname [info script]] session.tcl]

views_read_db netlist

# Taps, fill and decaps have no signal pin and stay out

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: left out: [lsort $physical]"

write_verilog -include_pwr_gnd -remove_cells $physical [views_path txe.v]
