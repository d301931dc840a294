# Constraints view of one mode against the project's constraints, as the
# timer holds each. Exits 1 on any difference, and when it can't run.
source [file join [file dirname [info script]] session.tcl]

set step check_sdc
set mode [views_env $step TXE_VIEW_MODE]
set corners [views_env $step TXE_VIEW_CORNERS]
set view [views_path txe_$mode.sdc]
set project [views_path check/txe_${mode}_project.sdc]
foreach file [list $view $project] {
  if {![file readable $file]} {
    views_fail $step "no file $file"
  }
}

# The view stands alone
set channel [open $view]
set text [read $channel]
close $channel
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\[^#\]*\\m$word\\M" $text line]} {
    puts "$step: $view still calls $word: $line"
    puts "$step: FAIL"
    exit 1
  }
}

views_read_libraries $step $corners
views_read_db $step
read_sdc $view
set_propagated_clock [all_clocks]
set written [views_path check/txe_${mode}_view.sdc]
write_sdc -no_timestamp $written

proc lines_of {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}
# write_sdc orders some commands by address, so the lines are compared as
# sorted lists
set wanted [lsort [lines_of $project]]
set found [lsort [lines_of $written]]
set differences 0
if {$wanted ne $found} {
  foreach {side lines others} [list project $wanted $found view $found $wanted] {
    foreach line $lines {
      if {[lsearch -sorted -exact $others $line] < 0 && [incr differences] <= 10} {
        puts "$step: only in the $side: $line"
      }
    }
  }
  if {$differences == 0} {
    puts "$step: the same lines, repeated differently ([llength $wanted] and [llength $found])"
    set differences 1
  }
}
set exceptions [llength [lsearch -all -regexp $found {^set_(false_path|multicycle_path|max_delay|case_analysis)}]]
set budgets [llength [lsearch -all -regexp $found {^set_(input|output)_delay}]]
puts "$step: $view: [llength $found] lines as written by the timer, $budgets port delays, $exceptions exceptions and case settings"
if {$differences > 0 || [llength $wanted] < 10} {
  puts "$step: FAIL ($differences lines differ from the project's constraints)"
  exit 1
}
puts "$step: PASS"
