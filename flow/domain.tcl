# Switched domain: the TX region and its group, made before the rows so that
# they are cut around it
source $::env(TXE_FLOW)/plan.tcl

# The box reaches half a row above the top TX row, which leaves the rows as
# they are but keeps the boundary rail inside the TX grid: on the edge,
# pdngen drops its vias (PDN-0195).
lassign [txe_tx_region] llx lly urx ury
create_voltage_domain TX -area [list $llx $lly $urx [expr {$ury + 0.135}]]
[[txe_block] findRegion TX] setRegionType EXCLUSIVE
