# ECO round on a routed database: timing on extracted parasitics, then
# setup and hold repair under one mode's constraints. Run by make eco
# through the flow's 'run' target, once under the shift constraints (hold
# between clocks that shift from one source) and once under the
# functional ones.
#
#   TXE_ECO_IN     routed database (5_route.odb or an earlier round's result)
#   TXE_ECO_OUT    database written, routed and filled
#   TXE_ECO_SDC    the flow's constraints of the mode
#   TXE_ECO_TAG    name of the round in the reports (timing_TAG_before.txt
#                  and timing_TAG.txt)
#   TXE_ECO_REPAIR 0 to report the timing only and write the database
#                  with nothing changed but the VSS joins
#
# Slack is read with OpenRCX parasitics of the routed wires at both
# corners. Cells that the repair leaves alone are locked while the new
# and resized cells are legalised, so only those move. The touched nets
# get new global routes, and the signal nets are then routed again in
# detail from the guides. Fill cells are taken out before the repair and
# put back after routing, on the supply of their place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/report_timing.tcl

foreach name {TXE_ECO_IN TXE_ECO_OUT TXE_ECO_SDC TXE_ECO_TAG} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set tag $::env(TXE_ECO_TAG)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TXE_ECO_IN)
# The VSS joins across the TX region's edges and its extra M8 straps, for a
# database whose grid was built without them (flow/vss_grid.tcl adds
# nothing that exists)
source $::env(TXE_FLOW)/vss_grid.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
# Routing layers and global-route adjustments as in the flow's routing
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(TXE_ECO_SDC)
set_propagated_clock [all_clocks]

proc txe_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

# Extraction drops the router's patches from the wires in memory, so a
# database is written only before it: here the input as read, which is
# the result when nothing is repaired
write_db $::env(TXE_ECO_OUT)
txe_extract eco_${tag}_before
txe_report_timing ${tag}_before

set margin $::env(HOLD_SLACK_MARGIN)
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
utl::report "eco $tag: setup wns [format %.1f $setup_wns] ps, hold wns [format %.1f $hold_wns] ps (hold margin $margin ps)"
set repair 1
if {[info exists ::env(TXE_ECO_REPAIR)] && $::env(TXE_ECO_REPAIR) eq "0"} {
  set repair 0
}
if {!$repair} {
  utl::report "eco $tag: repair not asked for; the database is written unchanged"
  exit
}

set block [ord::get_db_block]

# Every placed instance before the repair: master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Structure first: a buffer on each output port driven by no buffer, more
# buffers on each clock leaf over the slew limit, and repeaters on long
# routed nets (each finds nothing on a database that has them)
source $::env(TXE_FLOW)/port_buffers.tcl
source $::env(TXE_FLOW)/clock_split.tcl
source $::env(TXE_FLOW)/slew_repeaters.tcl
set port_buffers [txe_buffer_output_ports]
set clock_buffers [txe_split_slow_clock_leaves]
# Repeaters on the routed nets whose far loads are near or over the slew
# limit; repair_design alone left them (81 pins over at SS after eco7)
set structure [llength [concat $port_buffers $clock_buffers [txe_add_slew_repeaters]]]
if {$structure == 0 && $setup_wns >= 0 && $hold_wns >= 0} {
  utl::report "eco $tag: nothing to repair; the database is written unchanged"
  exit
}
# Slew and capacitance on the routed wires next (sign-off found 248 pins
# over the slew limit on route6), then setup and hold. Setup repair keeps
# the buffers it finds: under one mode's constraints it would take out hold
# buffers that the other mode's round put in.
repair_design -verbose
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $margin -verbose

# Cells left as they were stay where they are; new and resized ones are
# assigned to their domain and legalised around them
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
utl::report "eco $tag: [llength $changed] new or resized cells"
source $::env(TXE_FLOW)/place_domains.tcl
detailed_placement -max_displacement {200 40}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
source $::env(TXE_FLOW)/supplies.tcl

# Signal wires are removed and routed again from the guides, those of the
# touched nets renewed by the incremental global route. Removing only the
# touched nets' wires left the detailed router with about 900,000
# violations against the wires kept (on grt6's routed database).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
utl::report "eco $tag: wires of $touched nets removed"
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$tag.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${tag}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco $tag: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${tag}_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(TXE_FLOW)/supplies.tcl

write_db $::env(TXE_ECO_OUT)
txe_extract eco_${tag}_after
txe_report_timing $tag
