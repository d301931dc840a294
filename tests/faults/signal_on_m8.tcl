# Deliberate bad input for scripts/check_floorplan.tcl: a copy of a routed
# database in which one signal net's wire is replaced by a segment on M8
# (openroad; TXE_ODB names the database, TXE_FAULT_ODB the copy to write).
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "signal_on_m8: no routed signal net"
  exit 1
}

set box [[lindex [$chosen getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "signal_on_m8: [$chosen getName] now wired on M8"
write_db $::env(TXE_FAULT_ODB)
