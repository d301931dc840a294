# Clock tree preparation: clock wires estimated on M5, SRAM clock pins off
# the tree, and domain assignment ahead of every legalisation of this step
source $::env(TXE_FLOW)/plan.tcl

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 (19)
set_wire_rc -clock -layer M5

# SRAM clock pins. The tree builder puts macros on a tree of their own,
# clocked well before the flip-flops; taken off here, they are hung on the
# register tree once it stands (cts_finish.tcl).
set ::txe_sram_clock_pins {}
foreach inst [[txe_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::txe_sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::txe_sram_clock_pins] SRAM clock pins taken off the tree"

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
