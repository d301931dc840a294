# After global routing: timing with global-route parasitics, which decides
# whether detailed routing starts
source $::env(TXE_FLOW)/report_timing.tcl

txe_report_timing grt
