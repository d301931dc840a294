# After the global route that detailed routing follows: timing on its
# parasitics, then a last setup and hold repair with incremental global
# routing. flow/route_repair.tcl repairs on a first global route, but the
# route laid afresh here differs from it, and grt5 missed hold by 54.5 ps
# on scan links between always-on registers whose clock wires had moved.
# New and resized cells join their domains before legalisation, and only
# the nets that they touch are routed again. The report before the repair
# is timing_grt_before.txt, the one after it timing_grt.txt.
source $::env(TXE_FLOW)/report_timing.tcl
source $::env(TXE_FLOW)/clamps.tcl

txe_report_timing grt_before

global_route -start_incremental
repair_design_helper
txe_with_clamps_held {repair_timing_helper -setup}
repair_timing_helper -hold
source $::env(TXE_FLOW)/place_domains.tcl
detailed_placement -max_displacement {2000 300}
check_placement -verbose
source $::env(TXE_FLOW)/supplies.tcl
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing

# The guides that detailed routing reads are the ones written here
write_guides $::env(RESULTS_DIR)/route.guide
txe_report_timing grt
