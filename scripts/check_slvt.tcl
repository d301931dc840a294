# SLVT share of a database (openroad; TXE_ODB names it): at most 25% of the
# standard cells, taps, fill and decaps aside. Exits 1 above it, and when
# it can't run.
set limit_pct 25.0

if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  puts "check_slvt: cannot run: set TXE_ODB to a readable database"
  exit 1
}
read_db $::env(TXE_ODB)

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "check_slvt: cannot run: no standard cells"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "check_slvt: %s: %d of %d cells SLVT, %.1f%% (at most %.0f%%)" [file tail $::env(TXE_ODB)] $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: PASS"
