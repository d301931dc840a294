# txe scan shift mode as the flow's hold repair reads it (ps, fF). Scan
# enable is free in sign-off's shift mode too, with the same budget, so
# shift and capture paths both get hold repair.
source $::env(TXE_ROOT)/constraints/shift.sdc
