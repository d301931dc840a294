# Report, not a check: the clk_core tree by tap at one corner. For each tap
# buffer of the trunk (flow/clock_trunk.tcl names them *trunk_*_tap), the
# arrival at its input and the earliest and latest arrival at the register and
# SRAM clock pins below it. TXE_ODB names the database, TXE_SPEF its
# parasitics (placement estimates with the flow's clock wire setting when
# empty), TXE_CORNER slow or fast. Stops with an error when it finds no tap
# or a sink without an arrival.
source $::env(SCRIPTS_DIR)/util.tcl

proc fail_run {message} {
  puts stderr "clock_taps: cannot run: $message"
  exit 1
}
foreach key {TXE_ODB TXE_CORNER} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail_run "set $key"
  }
}
set corner $::env(TXE_CORNER)
source_env_var_if_exists PLATFORM_TCL
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_propagated_clock [all_clocks]
if {[info exists ::env(TXE_SPEF)] && $::env(TXE_SPEF) ne ""} {
  read_spef $::env(TXE_SPEF)
  set parasitics [file tail $::env(TXE_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail_run "no arrival at $pin"
  }
  return $value
}

# Register and SRAM clock pins below a net, through buffers, inverters and
# the clock gate
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ([regexp {DFF|SDF|DLL} [$master getName]] && $pin eq "CLK")} {
      lappend sinks "[$inst getName]/$pin"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [$output getNet]]
      }
    }
  }
  return $sinks
}

set taps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_core(_gated[0-9]+)?_trunk_[0-9_]+_tap$} $name]} {
    continue
  }
  set input ""
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input "$name/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL"} {
    fail_run "$name drives no net"
  }
  set values {}
  foreach sink [sinks_below $output_net] {
    lappend values [arrival $sink]
  }
  if {[llength $values] == 0} {
    fail_run "$name has no sink"
  }
  set values [lsort -real $values]
  lassign [$inst getLocation] x y
  puts [format "clock_taps: %s: %-30s at (%6.1f, %6.1f) input %6.1f ps, %4d sinks %6.1f to %6.1f ps" \
    $corner $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival $input] \
    [llength $values] [lindex $values 0] [lindex $values end]]
  incr taps
}
if {$taps == 0} {
  fail_run "no tap buffer of the clk_core trunk in the database"
}
puts "clock_taps: $corner: $taps taps, $parasitics"
