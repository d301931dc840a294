# txe scan shift mode as the flow's hold repair reads it (ps, fF). Scan
# enable stays free, so that functional paths and shift paths both get
# hold repair; sign-off's shift mode holds it at 1.
source $::env(TXE_ROOT)/constraints/shift.sdc

unset_case_analysis [get_ports scan_en]
