# VSS across the TX region's edges. The two voltage domains share VSS, but
# the grid generator ends each domain's straps short of the other's, so the
# VSS grid of the TX region and that of the rest of the core were two
# pieces, joined only through the bumps. Each VSS strap of the TX region
# that stops at the region's edge is extended to the always-on strap that
# continues it on the same track: the M8 straps (east-west) across the
# region's east edge, and the M9 straps (north-south) across its north edge,
# so that the VSS bumps over the always-on rows also feed the TX region
# (route6's final database dropped 6.34% of VSS at the west end of the
# region, fed only by the south row's VSS bumps). M8 and M9 carry power
# only, so the joins cross no signal wire. The script adds nothing where a
# strap is already continuous, so it can run on a database that has the
# joins.
source $::env(TXE_FLOW)/plan.tcl

# Joins the VSS straps on one layer across one region edge. direction x:
# straps run east-west and are joined across the vertical line at edge;
# direction y: straps run north-south, joined across the horizontal line.
proc txe_join_vss_layer {layer_name direction edge} {
  set block [txe_block]
  set net [$block findNet VSS]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]

  # boxes of VSS on the layer by the track they occupy
  array set tracks {}
  set target_swire ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$direction eq "x"} {
        lappend tracks([$box yMin],[$box yMax]) [list [$box xMin] [$box xMax]]
      } else {
        lappend tracks([$box xMin],[$box xMax]) [list [$box yMin] [$box yMax]]
      }
      set target_swire $swire
    }
  }
  if {$target_swire eq ""} {
    error "vss_bridge: VSS has no $layer_name strap"
  }

  set joined 0
  foreach track [array names tracks] {
    lassign [split $track ,] low high
    set pieces [lsort -integer -index 0 $tracks($track)]
    for {set i 0} {$i + 1 < [llength $pieces]} {incr i} {
      set first_end [lindex $pieces $i 1]
      set next_start [lindex $pieces [expr {$i + 1}] 0]
      if {$first_end <= $edge && $next_start >= $edge && $next_start > $first_end} {
        if {$direction eq "x"} {
          odb::dbSBox_create $target_swire $layer $first_end $low $next_start $high STRIPE
        } else {
          odb::dbSBox_create $target_swire $layer $low $first_end $high $next_start STRIPE
        }
        utl::report [format "VSS bridge: %s from %.3f to %.3f um on the track at %.3f to %.3f um" \
          $layer_name [txe_um $first_end] [txe_um $next_start] [txe_um $low] [txe_um $high]]
        incr joined
      }
    }
  }
  return $joined
}

proc txe_join_vss_straps {} {
  set region [lindex [[[txe_block] findRegion TX] getBoundaries] 0]
  set east [txe_join_vss_layer M8 x [$region xMax]]
  utl::report "VSS bridge: $east M8 straps joined across the TX region's east edge"
  set north [txe_join_vss_layer M9 y [$region yMax]]
  utl::report "VSS bridge: $north M9 straps joined across the TX region's north edge"
  if {$east == 0 && $north == 0} {
    utl::report "VSS bridge: the VSS straps were already joined"
  }
  return [expr {$east + $north}]
}

txe_join_vss_straps
