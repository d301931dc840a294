# What-if report, not a check and not a flow step: on a routed database read
# with its SPEF at the slow corner, the spread of clk_core's register and
# SRAM clock pins (u_tx/* as the gated TX branch, the rest always-on) before
# and after edits made in this session only: one tap pad fewer on trunk_2_1
# and trunk_2_2, then one and two BUFx4 at the TX clock gate's clock input.
# The edited and new nets keep no parasitics (ideal wires); nothing is
# written. TXE_ODB and TXE_SPEF name the database and its parasitics; run
# like scripts/clock_taps.tcl, in the flow's environment.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_propagated_clock [all_clocks]
read_spef $::env(TXE_SPEF)
set sinks {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} { foreach it [$inst getITerms] { if {[[$it getMTerm] getName] eq "clk"} { lappend sinks "[$inst getName]/clk" } }; continue }
  if {[regexp {DFF|SDF} [$m getName]]} { lappend sinks "[$inst getName]/CLK" }
}
proc report {label} {
  global sinks
  sta::worst_slack_cmd max
  set g {}; set a {}
  foreach s $sinks {
    set p [get_pins $s]
    set clks [get_property $p clocks]
    if {[llength $clks] == 0} continue
    if {[get_property [lindex $clks 0] name] ne "clk_core"} continue
    set v [get_property $p arrival_max_rise]
    if {[string match "u_tx/*" $s]} { lappend g $v } else { lappend a $v }
  }
  set g [lsort -real $g]; set a [lsort -real $a]; set all [lsort -real [concat $g $a]]
  puts [format "WHATIF %-34s tx %6.1f-%6.1f  aon %6.1f-%6.1f  all %6.1f-%6.1f skew %5.1f" $label [lindex $g 0] [lindex $g end] [lindex $a 0] [lindex $a end] [lindex $all 0] [lindex $all end] [expr {[lindex $all end]-[lindex $all 0]}]]
}
report "as routed"
set gate ""
foreach inst [$block getInsts] { if {[string match "ICG*" [[$inst getMaster] getName]]} { set gate [$inst getName] } }
puts "WHATIF gate $gate"
set drv [get_pins -of_objects [get_nets -of_objects [get_pins clk_core_trunk_2_1_tap/A]] -filter "direction==output"]
puts "WHATIF trunk_2_1 driver [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name]"
set drv2 [get_pins -of_objects [get_nets -of_objects [get_pins clk_core_trunk_2_2_tap/A]] -filter "direction==output"]
puts "WHATIF trunk_2_2 driver [get_full_name $drv2] [get_property [get_cells -of_objects $drv2] ref_name]"
puts "WHATIF tap master [get_property [get_cells clk_core_trunk_2_1_tap] ref_name]"
foreach t {trunk_2_1 trunk_2_2 trunk_0_0 trunk_1_2 trunk_0_2} {
  set pads {}
  foreach inst [$block getInsts] { if {[string match "clk_core_${t}_tap_pad_*" [$inst getName]]} { lappend pads [$inst getName] } }
  puts "WHATIF $t pads: [lsort $pads]"
}
set p21 [lsort [lmap i [$block getInsts] {expr {[string match "clk_core_trunk_2_1_tap_pad_*" [$i getName]] ? [$i getName] : [continue]}}]]
set p22 [lsort [lmap i [$block getInsts] {expr {[string match "clk_core_trunk_2_2_tap_pad_*" [$i getName]] ? [$i getName] : [continue]}}]]
if {[llength $p21] > 0} { remove_buffers [lindex $p21 end]; report "trunk_2_1 one pad fewer" }
if {[llength $p22] > 0} { remove_buffers [lindex $p22 end]; report "+ trunk_2_2 one pad fewer" }
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -buffer_name whatif_gate_delay -net_name whatif_gate_net
report "+ gate input BUFx4"
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -buffer_name whatif_gate_delay2 -net_name whatif_gate_net2
report "+ second BUFx4"
