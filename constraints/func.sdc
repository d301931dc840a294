# txe functional mode (ps, fF)

# Clocks: mutually asynchronous, no clock groups
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_dac -period 1250 [get_ports clk_dac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# Uncertainty: setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_dac]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_dac clk_reg}]

# On-chip variation, and more on the SRAMs, whose views are typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Test controls at rest: scan enable and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Neighbour's driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core_side [at_mean_arrival clk_core]
set dac_side [at_mean_arrival clk_dac]
set reg_side [at_mean_arrival clk_reg]

# PCS, west
set_input_delay {*}$core_side -max 450 [get_ports {pcs_valid pcs_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {pcs_valid pcs_data[*]}]
set_output_delay {*}$core_side -max 450 [get_ports pcs_ready]
set_output_delay {*}$core_side -min 0 [get_ports pcs_ready]

# DAC, south, and echo copy, north
set_output_delay {*}$dac_side -max 690 [get_ports dac_sym[*]]
set_output_delay {*}$dac_side -min 0 [get_ports dac_sym[*]]
set_output_delay {*}$dac_side -max 500 [get_ports echo_sym[*]]
set_output_delay {*}$dac_side -min 0 [get_ports echo_sym[*]]

# Register port and power controller, east
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] pmc_iso pmc_tx_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] pmc_tx_idle}]
set_input_delay {*}$reg_side -max 4500 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 4500 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# Scan ports by chain clock: 0-9 clk_core, 10 clk_dac, 11 clk_reg. In this
# mode scan_out still follows the last flip-flop of its chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_side -max 445 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 445 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$dac_side -max 500 [get_ports scan_in[10]]
set_input_delay {*}$dac_side -min 0 [get_ports scan_in[10]]
set_output_delay {*}$dac_side -max 500 [get_ports scan_out[10]]
set_output_delay {*}$dac_side -min 0 [get_ports scan_out[10]]
set_input_delay {*}$reg_side -max 4000 [get_ports scan_in[11]]
set_input_delay {*}$reg_side -min 0 [get_ports scan_in[11]]
set_output_delay {*}$reg_side -max 4000 [get_ports scan_out[11]]
set_output_delay {*}$reg_side -min 0 [get_ports scan_out[11]]

# Block reset: asynchronous, read only by the reset synchronisers of the
# three clocks, so it is bounded by the fastest period with hold left out.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Power controller inputs keep their 4.5 ns budget on clk_reg and are
# asynchronous to clk_core. pmc_iso reaches the first stage of u_iso_sync and,
# through the port clamps, pcs_ready and scan_out[5:0]; pmc_tx_rst_n reaches
# only the TX reset synchroniser. One clk_reg period bounds these paths, so an
# edge is seen within the controller's own cycle. Their hold checks stay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {pmc_iso pmc_tx_rst_n}]

# Register-to-register crossings. Each is a synchroniser input or data held
# stable and qualified by a synchronised level, so each path is bounded by
# the faster clock's period and its hold check is left out.
set core_registers [all_registers -clock clk_core]
set dac_registers [all_registers -clock clk_dac]
set reg_registers [all_registers -clock clk_reg]

# clk_reg to clk_core: the request level into its synchroniser, and the held
# write, address and write data, copied after the synchronised request
set_max_delay 1111 -ignore_clock_latency -from $reg_registers -to $core_registers
set_false_path -hold -from $reg_registers -to $core_registers

# clk_core to clk_reg: the acknowledge level into its synchroniser, the read
# data held beside it, and the transmitter's idle status into its synchroniser
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $reg_registers
set_false_path -hold -from $core_registers -to $reg_registers

# clk_core to clk_dac: the FIFO write pointer and the control levels into
# their synchronisers, and the FIFO words read into the DAC and echo
# registers, qualified by the synchronised write pointer that covers them
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $dac_registers
set_false_path -hold -from $core_registers -to $dac_registers

# clk_dac to clk_core: the FIFO read pointer, the expected epoch, the
# underflow event and the read side's state into their synchronisers. The
# idle status reaches clk_reg through clk_core.
set_max_delay 1111 -ignore_clock_latency -from $dac_registers -to $core_registers
set_false_path -hold -from $dac_registers -to $core_registers

# clk_reg to clk_dac: the DAC_TEST transfer toggle into its synchroniser, and
# the held setting, copied after the synchronised toggle changes. The held
# bits change only at a write acknowledge, at least three clk_reg cycles
# apart.
set_max_delay 1250 -ignore_clock_latency -from $reg_registers -to $dac_registers
set_false_path -hold -from $reg_registers -to $dac_registers

# clk_dac to clk_reg: the DAC_TEST taken toggle into its synchroniser, the
# only path between the two clocks in that direction
set_max_delay 1250 -ignore_clock_latency -from $dac_registers -to $reg_registers
set_false_path -hold -from $dac_registers -to $reg_registers

# Staging register to the banks' write data. The staging register is never
# loaded at a bank-write edge or the edge before it (asserted in every
# generator bank), and wd_in matters to a bank only on a write, so setup gets
# two cycles and the hold check moves to the edge before the launch.
set bank_write_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *] -filter "direction == input && name =~ wd_in*"]
set_multicycle_path 2 -setup -to $bank_write_data
set_multicycle_path 2 -hold -to $bank_write_data

# Staging register to its read-back register and to the bank BIST
# comparators, both along the whole bank row. A staging read waits while the
# bank BIST runs, so no staging load falls within it (asserted in txe_csr),
# and no BIST compare falls in the cycle after an inversion (asserted in
# txe_gen_bist), so setup gets two cycles; hold stays at the launch edge.
set staging_bits [get_cells {u_aon/u_csr.staging[*}]
set staging_readers [get_cells {u_aon/u_csr.stage_read[* u_aon/u_gen_bist.g_compare[*].mismatch_seen*}]
set_multicycle_path 2 -setup -from $staging_bits -to $staging_readers
set_multicycle_path 1 -hold -from $staging_bits -to $staging_readers
