# Timing summary for the hook scripts: worst setup and hold slack per clock
# and corner, and the worst paths, in REPORTS_DIR/timing_TAG.txt. The
# stock metrics are off (SKIP_REPORT_METRICS): with scan_en on the TX
# clock gate's test enable, their report_checks -from never ends.

proc txe_worst_path {scene group delay} {
  set paths [find_timing_paths -scenes $scene -path_group $group -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc txe_report_timing {tag} {
  set file_name $::env(REPORTS_DIR)/timing_$tag.txt
  set out [open $file_name w]
  puts $out "# Timing at $tag, written by flow/report_timing.tcl; slack in ps"
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach scene $::env(CORNERS) {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach group $groups {
        if {[catch {txe_worst_path $scene $group $delay} path] || $path eq ""} {
          continue
        }
        set line [format "%-5s %-5s %-8s %8.1f  %s -> %s" $scene $check $group [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $out $line
        utl::report "Timing $tag: $line"
      }
    }
  }
  puts $out ""
  puts $out "# Totals over both corners"
  puts $out "setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
  puts $out "hold  wns [format %.1f [sta::worst_slack -min]] tns [format %.1f [sta::total_negative_slack -min]]"
  close $out
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $file_name
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $file_name
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $file_name
}
