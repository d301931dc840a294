# Final report: fill and decap cells on the supply of their place, and a
# resistance for M8 and M9, which the platform leaves at zero, so that the
# flow's own drop analysis can run (PSM-0021); values of the extraction rules
source $::env(TXE_FLOW)/supplies.tcl

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
