# Deliberate fault for the UPF check, planted in a copy of the database: a
# cell of a VDD_TX spare group (spare_tx*) stands among the always-on cells
# on VDD, where no VDD_TX spare may be; scripts/check_upf.tcl must fail on
# upf/txe.upf.
# Expected: spare_tx_planted (BUFx2_ASAP7_75t_R): the UPF gives it PD_TX

read_db $::env(TXE_ODB)
set block [ord::get_db_block]

set beside [$block findInst {u_aon/u_iso_sync.first_stage$_DFF_P_}]
if {$beside eq "NULL"} {
  error "upf_db_spare_on_vdd: no cell u_aon/u_iso_sync.first_stage\$_DFF_P_ to stand beside"
}
set power [$block findNet VDD]
set ground [$block findNet VSS]
if {$power eq "NULL" || $ground eq "NULL"} {
  error "upf_db_spare_on_vdd: no supply net VDD or VSS"
}
set spare [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_tx_planted]
$spare setLocation {*}[$beside getLocation]
$spare setPlacementStatus PLACED
[$spare findITerm VDD] connect $power
[$spare findITerm VSS] connect $ground
write_db $::env(TXE_ODB_OUT)
