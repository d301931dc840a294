# Starting core utilisation (openroad; TXE_ODB names the floorplan database,
# before taps): synthesised cells and macros over the core area. The outline
# was set from the first synthesis at 52%, and must stay within a point of
# it as the RTL moves. Exits 1 outside that, and when it can't run.
set target_pct 52.0
set tolerance_pct 1.0

if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  puts "check_utilisation: cannot run: set TXE_ODB to a readable database"
  exit 1
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  puts "check_utilisation: cannot run: the database has no core"
  exit 1
}

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    puts "check_utilisation: cannot run: [file tail $::env(TXE_ODB)] already has taps or fill; give the floorplan database before them"
    exit 1
  } else {
    set cells [expr {$cells + $area}]
  }
}

set share [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "check_utilisation: %s: core %.0f um2, cells %.0f um2, macros %.0f um2: %.1f%% (%.0f%% within %.0f)" \
  [file tail $::env(TXE_ODB)] $core_area $cells $macros $share $target_pct $tolerance_pct]
if {abs($share - $target_pct) > $tolerance_pct} {
  puts "check_utilisation: FAIL"
  exit 1
}
puts "check_utilisation: PASS"
