# Hold repair under the scan shift constraints, on the clock tree database.
# In shift the three clocks come from one source in phase, so functional
# crossings, which carry no hold check in func, become ordinary paths; the
# scan flip-flop's D arcs are unconditional, so scan enable does not remove
# them. Scan enable stays free here. Run by make cts through the flow's
# 'run' target, which gives it the flow's variables.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/report_timing.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(TXE_ROOT)/constraints/flow_shift.sdc
estimate_parasitics -placement
txe_report_timing shift_before_repair

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# New buffers join their domains before legalisation
source $::env(TXE_FLOW)/place_domains.tcl
detailed_placement
check_placement -verbose
source $::env(TXE_FLOW)/supplies.tcl
estimate_parasitics -placement
txe_report_timing shift_after_repair

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
file copy -force $::env(RESULTS_DIR)/4_2_shift_hold.odb $::env(RESULTS_DIR)/4_cts.odb
