# Deliberate fault for the UPF check, planted in a copy of the database: the
# fifo_push clamp takes its enable from the port clamps' enable net, so it
# sees pmc_iso unsynchronised; scripts/check_upf.tcl must fail on upf/txe.upf.
# Expected: comes from the net pmc_iso (ports: pmc_iso), not from the isolation signal u_aon/iso_sync

read_db $::env(TXE_ODB)
set block [ord::get_db_block]

set port_clamp [$block findInst {u_aon/u_clamp_port.g_bit\[1\].u_and}]
set core_clamp [$block findInst {u_aon/u_clamp_core.g_bit\[9\].u_and}]
if {$port_clamp eq "NULL" || $core_clamp eq "NULL"} {
  error "upf_db_rewired_clamp: no clamp u_aon/u_clamp_port.g_bit\[1\] or u_aon/u_clamp_core.g_bit\[9\]"
}
if {[[[$core_clamp findITerm A] getNet] getName] ne {tx_fifo_push}} {
  error "upf_db_rewired_clamp: u_aon/u_clamp_core.g_bit\[9\] does not read tx_fifo_push"
}

set enable [$core_clamp findITerm B]
$enable disconnect
$enable connect [[$port_clamp findITerm B] getNet]
write_db $::env(TXE_ODB_OUT)
