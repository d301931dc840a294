# txe scan shift mode (ps, fF)

# The tester drives all three clock pins from one 100 MHz source, in phase.
# Scan enable is free, so shift cycles (scan enable high) and capture cycles
# (scan enable low) are both timed here at the shift clock. In a capture cycle
# the tester pulses exactly one of the three clock pins, so no path between
# two clock domains is captured; they stay timed as one clock in phase, which
# is conservative.
create_clock -name clk_shift -period 10000 [get_ports {clk_core clk_dac clk_reg}]

# Uncertainty: setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# On-chip variation, and more on the SRAMs, whose views are typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Test mode on, clamps open, resets inactive
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports pmc_iso]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports pmc_tx_rst_n]

# Tester's driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every other port, scan enable included, is timed against the shift clock at
# 40% of its period
source /opt/signoff/sdc.tcl

set tester_side [at_mean_arrival clk_shift]

set shift_inputs [get_ports {scan_en scan_in[*] pcs_valid pcs_data[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$tester_side -max 4000 $shift_inputs
set_input_delay {*}$tester_side -min 0 $shift_inputs
set_output_delay {*}$tester_side -max 4000 $shift_outputs
set_output_delay {*}$tester_side -min 0 $shift_outputs

# Staging register to the banks' write data. Test mode holds every bank's
# write enable low (txe_gen_bank gates it with scan_mode, proved by make
# check-shift-write), so in this mode no bank samples wd_in, in shift or
# capture cycles. The hold check moves to the edge before the launch; setup
# keeps its one cycle.
set bank_write_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *] -filter "direction == input && name =~ wd_in*"]
set_multicycle_path 1 -hold -to $bank_write_data
