# Deliberate bad input for scripts/check_spares.tcl: a copy of a database
# with spares in which the VDD_TX spare nearest the TX region's north edge
# is moved onto the first row north of the region, overlaps allowed, with
# its VDD pin left on VDD_TX (openroad; TXE_ODB names the database,
# TXE_FAULT_ODB the copy to write).
# Expected: VDD_TX group cell outside the TX region
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
set region [lindex [[$block findRegion TX] getBoundaries] 0]

set chosen ""
foreach inst [$block getInsts] {
  if {![string match "spare_tx*" [$inst getName]] || [string match "*_tie*" [$inst getName]]} {
    continue
  }
  if {$chosen eq "" || [[$inst getBBox] yMax] > [[$chosen getBBox] yMax] ||
      ([[$inst getBBox] yMax] == [[$chosen getBBox] yMax] && [string compare [$inst getName] [$chosen getName]] < 0)} {
    set chosen $inst
  }
}
if {$chosen eq ""} {
  puts "spare_outside_region: no VDD_TX spare"
  exit 1
}

set box [$chosen getBBox]
set target ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= [$region yMax] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax] &&
      ($target eq "" || [$row_box yMin] < [[$target getBBox] yMin])} {
    set target $row
  }
}
if {$target eq ""} {
  puts "spare_outside_region: no row north of the TX region above [$chosen getName]"
  exit 1
}

set y [[$target getBBox] yMin]
puts "spare_outside_region: [$chosen getName] moved from y = [$box yMin] to [$target getName] (y = $y), VDD pin on [[[$chosen findITerm VDD] getNet] getName]"
# The spares are fixed, and a fixed cell cannot be moved, so it is placed
# for the move and fixed again
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setLocation [$box xMin] $y
$chosen setPlacementStatus $status
write_db $::env(TXE_FAULT_ODB)
