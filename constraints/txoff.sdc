# txe TX-off mode: VDD_TX down, clamps set (ps, fF)
source [file join [file dirname [info script]] func.sdc]

# Clamps set: every signal leaving the switched domain is held at 0
set_case_analysis 1 [get_ports pmc_iso]
