# ECO 2 timing: the routed change extracted and timed under one mode's flow constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/report_timing.tcl

set start [clock milliseconds]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TXE_ECO2_ROUTED)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(TXE_ECO2_SDC)
set_propagated_clock [all_clocks]

set tag $::env(TXE_ECO2_TIMING_TAG)
if {![file exists $::env(TXE_ECO2_ROUTED_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(TXE_ECO2_ROUTED_SPEF)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TXE_ECO2_ROUTED_SPEF)
}

txe_report_timing eco2_$tag
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]

# The clock leaf that took the armed flip-flop: slew at every sink
set leaf [get_nets -of_objects [get_pins spare_aon9_dff_0/CLK]]
set out [open $::env(TXE_ECO2_REPORT) a]
puts $out ""
puts $out "# ECO 2 timing in $tag, written by eco/eco2_timing.tcl ([file tail $::env(TXE_ECO2_SDC)], both corners)"
puts $out [format "%-34s %.1f" "$tag setup wns (ps)" $setup_wns]
puts $out [format "%-34s %.1f" "$tag hold wns (ps)" $hold_wns]
# Worst paths through the change's nets
foreach net_name {crc_error_next crc_error_n crc_error_n_4 crc_sent_0 crc_inserted_3 status_read_3_next} {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $net_name] -path_delay $delay -sort_by_slack]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      puts $out [format "%-20s %-5s %8.1f  %s -> %s" $net_name [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $out "clock leaf [get_full_name $leaf]: worst slew over both corners at its sinks (ps)"
set worst 0
set worst_pin ""
set flop_slew 0
set sinks 0
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  incr sinks
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {[get_full_name $pin] eq "spare_aon9_dff_0/CLK"} {
    set flop_slew $slew
  }
}
puts $out [format "  %d sinks, worst %.1f at %s, the armed flip-flop %.1f" $sinks $worst $worst_pin $flop_slew]
puts $out [format "%-34s %.1f" "timing seconds" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $out

# A metal-only change has no repair after it, so a negative slack stops
# the stage
if {$setup_wns >= 0 && $hold_wns >= 0} {
  set mark [open $::env(TXE_ECO2_TIMING_MET) a]
  puts $mark "$tag setup wns [format %.1f $setup_wns] ps, hold wns [format %.1f $hold_wns] ps"
  close $mark
} else {
  error "eco2: $tag setup wns [format %.1f $setup_wns] ps, hold wns [format %.1f $hold_wns] ps after routing"
}
