# txe TX-off mode: VDD_TX down, clamps set (ps, fF)
source [file join [file dirname [info script]] func.sdc]

# Clamps set: every signal leaving the switched domain is held at 0. The core
# clamps take pmc_iso through its synchroniser, so their control is set too.
set_case_analysis 1 [get_ports pmc_iso]
set_case_analysis 1 [get_pins {u_aon/u_clamp_core.u_pass/A}]
