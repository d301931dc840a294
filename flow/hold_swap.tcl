# Last hold fixes on the routed database without routing: the launching
# flip-flop of each hold path under TXE_HOLD_SWAP_PS (3 ps by default) at
# the fast corner moves from LVT to the RVT cell of the same function,
# whose clock-to-output is slower and whose layout is the same, so no wire
# changes. Only where every setup path from that flip-flop keeps
# TXE_HOLD_SWAP_SETUP_PS (40 ps by default) at the slow corner before the
# swap. After eco8, sign-off found three scan links of one split clock leaf
# 7.2 ps short of hold at FF, while setup had 21.9 ps to spare at SS.
#
#   TXE_SWAP_IN    routed database
#   TXE_SWAP_SPEF  its extracted parasitics
#   TXE_SWAP_OUT   database written
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TXE_FLOW)/report_timing.tcl
foreach name {TXE_SWAP_IN TXE_SWAP_SPEF TXE_SWAP_OUT} {
  if {![info exists ::env($name)]} {
    error "hold_swap: $name is not set"
  }
}
set hold_target 3.0
if {[info exists ::env(TXE_HOLD_SWAP_PS)]} {
  set hold_target $::env(TXE_HOLD_SWAP_PS)
}
set setup_floor 40.0
if {[info exists ::env(TXE_HOLD_SWAP_SETUP_PS)]} {
  set setup_floor $::env(TXE_HOLD_SWAP_SETUP_PS)
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TXE_SWAP_IN)
read_spef -corner slow $::env(TXE_SWAP_SPEF)
read_spef -corner fast $::env(TXE_SWAP_SPEF)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
txe_report_timing hold_swap_before

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
# the launching pins and slacks first: a swap invalidates the path objects
set starts {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
  lappend starts [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
set seen {}
foreach entry $starts {
  lassign $entry start_name slack
  set inst_name [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
  if {$inst_name eq "" || [lsearch -exact $seen $inst_name] >= 0} {
    continue
  }
  lappend seen $inst_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    utl::report "hold swap: $start_name starts no cell path, left alone"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    utl::report "hold swap: [$inst getName] is $master, not an LVT cell, left alone"
    continue
  }
  set slower [$db findMaster ${base}_ASAP7_75t_R]
  if {$slower eq "NULL"} {
    utl::report "hold swap: no RVT cell for $master"
    continue
  }
  set setup_slack 1e9
  foreach setup_path [find_timing_paths -from [get_cells $inst_name] -path_delay max -group_path_count 1] {
    set setup_slack [expr {min($setup_slack, [get_property $setup_path slack])}]
  }
  if {$setup_slack < $setup_floor} {
    utl::report [format "hold swap: %s kept (hold %.1f ps, setup from it %.1f ps)" [$inst getName] $slack $setup_slack]
    continue
  }
  $inst swapMaster $slower
  incr swapped
  utl::report [format "hold swap: %s %s -> %s (hold %.1f ps, setup from it %.1f ps)" \
    [$inst getName] $master [$slower getName] $slack $setup_slack]
}
utl::report "hold swap: $swapped cells swapped to RVT"
txe_report_timing hold_swap_after
write_db $::env(TXE_SWAP_OUT)
