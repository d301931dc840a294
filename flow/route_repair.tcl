# Repair against global-route parasitics, ahead of the global route that
# detailed routing follows. Placement estimates read the long nets of this
# floorplan (the staging bus over the bank row, the leaves of the clock
# tree between the bank channels) at about half the wire that the global
# router lays, so after the tree the design is routed once here, repaired
# on those parasitics and legalised, and the grt stage then routes it
# afresh with new pin access. The flow's own incremental repair at that
# stage stays off (DRT-9419 in detailed routing after it).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/report_timing.tcl
source $::env(TXE_FLOW)/clamps.tcl

# TXE_REPAIR_FROM may name a database of this clock tree that already
# carries its global routes (an earlier grt result); it is routed otherwise
set from 4_2_shift_hold.odb
if {[info exists ::env(TXE_REPAIR_FROM)]} {
  set from $::env(TXE_REPAIR_FROM)
}
load_design $from 4_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

if {![grt::have_routes]} {
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -global_routing
txe_report_timing route_repair_before

# Slew and load first, clock nets included, then setup and hold. The
# legaliser is run once before them: buffer insertion places each new
# buffer through it, and without its grid repair_clock_nets stops with a
# floating-point exception.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
repair_clock_nets
repair_design_helper
txe_with_clamps_held {repair_timing_helper -setup}
repair_timing_helper -hold

write_db $::env(RESULTS_DIR)/4_3_route_repair_unplaced.odb

# New and resized cells join their domains, then legalisation. Repeaters
# on the long nets land over the banks, up to a bank's half width and more
# from a channel, beyond the legaliser's default reach.
source $::env(TXE_FLOW)/place_domains.tcl
detailed_placement -max_displacement {2000 300}
check_placement -verbose
source $::env(TXE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/4_3_route_repair.odb
file copy -force $::env(RESULTS_DIR)/4_3_route_repair.odb $::env(RESULTS_DIR)/4_cts.odb
