# Clock tree preparation: clock wires estimated on M5, SRAM clock pins off
# the tree, leaf gates sized and placed, the clk_core trunks, and domain
# assignment ahead of every legalisation of this step
source $::env(TXE_FLOW)/plan.tcl
source $::env(TXE_FLOW)/clock_gates.tcl
source $::env(TXE_FLOW)/clock_trunk.tcl

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 (19)
set_wire_rc -clock -layer M5

# SRAM clock pins. The tree builder puts macros on a tree of their own,
# clocked well before the flip-flops; taken off here, they are hung on the
# register tree once it stands (cts_finish.tcl). A pin that a leaf gate
# drives stays on its gate, whose own clock pin is a sink of the tree.
set ::txe_sram_clock_pins {}
set gated_sram_pins 0
foreach inst [[txe_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [txe_net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [txe_is_clock_gate $driver] && ![txe_is_branch_gate $driver]} {
      incr gated_sram_pins
      continue
    }
    lappend ::txe_sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::txe_sram_clock_pins] SRAM clock pins taken off the tree, $gated_sram_pins left on their leaf gates"

# Leaf gates: each at the centre of its registers, or beside the SRAM pin
# that it drives, then sized to its load in SLVT as the clock buffers are.
# The gate's clock pin is then a sink of its branch's trunk like a
# flip-flop's, and the trunk is cut with the gates in place.
set copies [txe_clone_wide_gates]
utl::report "Clock gates: $copies copies of gates too wide or too loaded for one"
set leaf_gates [txe_leaf_gates]
set gate_masters [dict create]
set gate_loads [dict create]
foreach gate $leaf_gates {
  set loads [txe_gate_loads $gate]
  if {[llength $loads] == 0} {
    error "clock gates: [$gate getName] drives nothing"
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [txe_pin_xy $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  if {[txe_gate_drives_sram $gate]} {
    lassign [txe_pin_xy [lindex $loads 0]] x y
  }
  lassign [txe_clock_place $x $y [txe_is_tx $gate]] x y
  set load [txe_gate_load_ff $gate]
  set master [txe_leaf_gate_master $load]
  $gate swapMaster [[ord::get_db] findMaster $master]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  dict incr gate_masters $master
  dict set gate_loads [$gate getName] $load
  utl::report [format "Clock gates: %s %s, %d loads, %.1f fF" [$gate getName] $master [llength $loads] $load]
}
utl::report "Clock gates: [llength $leaf_gates] leaf gates ([join [lmap {master count} $gate_masters {expr {"$count $master"}}] {, }])"

# clk_core: a root buffer at the pin drives the wire down channel 2 to the
# TX clock gate, moved to just above the TX region there, and to the first
# buffer of the always-on branch beside it; a trunk for each branch
# (flow/clock_trunk.tcl)
set block [txe_block]
set core_net [[$block findBTerm clk_core] getNet]
set branch_gate [txe_branch_gate]
if {[[$branch_gate findITerm CLK] getNet] ne $core_net} {
  error "clock gates: [$branch_gate getName] is not on clk_core"
}
set free_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_gate} {
    lappend free_sinks $iterm
  }
}
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set region [lindex [[$block findRegion TX] getBoundaries] 0]
set above_tx [expr {[$region yMax] + ($::txe_domain_gap_rows + 2) * [txe_dbu 0.27]}]
lassign [txe_clock_buffer clk_core_root $::txe_trunk_master $root_x [$pin_box yMax] $core_net 0] root root_net
lassign [txe_clock_buffer clk_core_free $::txe_trunk_master $root_x $above_tx $root_net 0] free free_net
set tap_nets [txe_clock_trunk $free $free_net $free_sinks clk_core_trunk 0]

# The branch gate drives its branch's trunk itself, so it takes the x4
# cell in SLVT, as the clock buffers are, in place of the x1 that synthesis
# gave it (the RVT x4 took 68 ps from CLK to GCLK at SS on clean12's routed
# tree)
$branch_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
lassign [txe_clock_place $root_x $above_tx 0] gate_x gate_y
$branch_gate setLocation $gate_x $gate_y
[$branch_gate findITerm CLK] disconnect
[$branch_gate findITerm CLK] connect $root_net
set gated_net [[$branch_gate findITerm GCLK] getNet]
set gated_sinks [txe_gate_loads $branch_gate]
set in_tx [txe_is_tx [[lindex $gated_sinks 0] getInst]]
lappend tap_nets {*}[txe_clock_trunk $branch_gate $gated_net $gated_sinks clk_core_gated0_trunk $in_tx]
utl::report "Clock tree: clk_core root at the pin, [$branch_gate getName] on it, [llength $tap_nets] taps"

# The tree builder builds only the trees below the taps, and those of
# clk_dac and clk_reg from their pins; cts.tcl reads CTS_ARGS after this
# hook. No dummy loads: the balancing after the tree does their work, and
# the domain assignment would take them (CKINVDC cells) for always-on
# cells and move the TX branch's buffers out of the TX region.
foreach clock {clk_dac clk_reg} {
  lappend tap_nets [[[$block findBTerm $clock] getNet] getName]
}

# A leaf gate's net joins the tree builder's list only when its load is
# more than the gate can drive (txe_leaf_gate_tree_ff). A gate's clock pin
# is no register clock to the tree builder, so with insertion delays on it
# would put the gates on a tree of their own ahead of the registers, as it
# does the macros: they are off.
set gate_trees 0
foreach gate $leaf_gates {
  if {[llength [txe_gate_loads $gate]] > 1 && [dict get $gate_loads [$gate getName]] > $::txe_leaf_gate_tree_ff} {
    lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
    incr gate_trees
  }
}
utl::report "Clock gates: $gate_trees gated nets given to the tree builder"
# The net names go as one plain string: as a Tcl list, a name with escaped
# brackets would reach the tree builder in braces and not be found.
# Clock nets keep the default routing rule. With the tree builder's
# half-spacing rule on them, the incremental global route of
# flow/grt_repair.tcl stopped with an edge usage wrapped to 65,535
# (GRT-0229), a rip-up of such nets being refunded by the wrong amount; the
# leaf gates add many short clock nets near the registers that repair moves.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay -apply_ndr none -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tap_nets]]

# cts.tcl legalises right after the tree and again after repair, with no
# hook in between, so the domain assignment is put in front of the
# legaliser for the rest of this session. Clock buffers of the gated TX
# branch then join the TX group before they are legalised.
if {[info commands ::txe_legalise] eq ""} {
  rename ::detailed_placement ::txe_legalise
  proc ::detailed_placement {args} {
    source $::env(TXE_FLOW)/place_domains.tcl
    return [::txe_legalise {*}$args]
  }
}
