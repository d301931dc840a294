# Power intent of txe: u_tx on the switched VDD_TX, everything else on the always-on VDD
upf_version 2.1
set_design_top txe

# supplies
create_supply_port VDD
create_supply_port VDD_TX
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TX
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TX -function {power VDD_TX} -function {ground VSS}

# domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_TX -elements {u_tx} -supply {primary SS_TX}

# VDD_TX is switched outside the chip, so the block has no power switch
add_power_state SS_AON -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state SS_TX -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

# Every clamp is a kit AND2 that the RTL places in u_aon (txe_clamp), so nothing is inserted.

# port clamps on pmc_iso
set_isolation iso_tx_port -domain PD_TX -applies_to outputs \
  -elements {u_tx/pcs_ready u_tx/scan_out} \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal pmc_iso -isolation_sense high -location parent
use_interface_cell clamps_port -strategy iso_tx_port -domain PD_TX \
  -lib_cells {AND2x2_ASAP7_75t_R}

# core clamps on the clk_core synchroniser of pmc_iso
set_isolation iso_tx_core -domain PD_TX -applies_to outputs \
  -elements {u_tx/gen_rd_en u_tx/gen_rd_addr u_tx/fifo_push u_tx/fifo_data u_tx/tx_busy
    u_tx/frame_done u_tx/crc_inserted u_tx/fb_bist_busy u_tx/fb_bist_done u_tx/fb_bist_fail} \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal u_aon/iso_sync -isolation_sense high -location parent
use_interface_cell clamps_core -strategy iso_tx_core -domain PD_TX \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Both rails are 0.7 V, so no level shifters
set_level_shifter no_shift_tx -domain PD_TX -no_shift
