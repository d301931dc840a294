# txe functional mode as the flow reads it (ps, fF). Scan enable and test
# mode stay free here, so that repair buffers their nets; sign-off's modes
# hold them by case analysis.
source $::env(TXE_ROOT)/constraints/func.sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
