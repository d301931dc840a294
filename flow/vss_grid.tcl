# VSS additions to the grid over the TX region, after the grid generator
# and again at the start of each ECO round (both add nothing that is
# already there): the joins across the region's edges, then the extra M8
# straps.
source $::env(TXE_FLOW)/vss_bridge.tcl
source $::env(TXE_FLOW)/vss_straps.tcl
