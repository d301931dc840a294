# VSS across the TX region's east edge. The two voltage domains share VSS,
# but the grid generator ends each domain's straps short of the other's,
# so the VSS grid of the TX region and that of the rest of the core were
# two pieces, joined only through the bumps. Each M8 VSS strap of the TX
# region that stops at the region's east edge is extended to the always-on
# strap that continues it at the same height. M8 carries power only, so
# the join crosses no signal wire. The script adds nothing where a strap
# is already continuous, so it can run on a database that has the joins.
source $::env(TXE_FLOW)/plan.tcl

proc txe_join_vss_straps {} {
  set block [txe_block]
  set net [$block findNet VSS]
  set layer [[[ord::get_db] getTech] findLayer M8]
  set region [lindex [[$block findRegion TX] getBoundaries] 0]
  set edge [$region xMax]

  # M8 boxes of VSS by the height they occupy
  array set bands {}
  set target_swire ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      lappend bands([$box yMin],[$box yMax]) [list [$box xMin] [$box xMax]]
      set target_swire $swire
    }
  }
  if {$target_swire eq ""} {
    error "vss_bridge: VSS has no M8 strap"
  }

  set joined 0
  foreach band [array names bands] {
    lassign [split $band ,] y_low y_high
    set pieces [lsort -integer -index 0 $bands($band)]
    for {set i 0} {$i + 1 < [llength $pieces]} {incr i} {
      set left_end [lindex $pieces $i 1]
      set right_start [lindex $pieces [expr {$i + 1}] 0]
      if {$left_end < $edge && $right_start > $edge && $right_start > $left_end} {
        odb::dbSBox_create $target_swire $layer $left_end $y_low $right_start $y_high STRIPE
        utl::report [format "VSS bridge: M8 from %.3f to %.3f um at y %.3f to %.3f um" \
          [txe_um $left_end] [txe_um $right_start] [txe_um $y_low] [txe_um $y_high]]
        incr joined
      }
    }
  }
  utl::report "VSS bridge: $joined M8 straps joined across the TX region's east edge"
  return $joined
}

txe_join_vss_straps
