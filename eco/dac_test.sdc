# DAC_TEST crossing, added beside the release 1.1 constraints in func and txoff (ps)

# clk_reg to clk_dac: the DAC_TEST toggle into its synchroniser, and the held
# setting, copied after the synchronised toggle changes. The held bits change
# only at a write acknowledge, at least three clk_reg cycles apart, so the
# path is bounded by the faster clock's period and its hold check is left out.
set dac_test_from [all_registers -clock clk_reg]
set dac_test_to [all_registers -clock clk_dac]
set_max_delay 1250 -ignore_clock_latency -from $dac_test_from -to $dac_test_to
set_false_path -hold -from $dac_test_from -to $dac_test_to

# clk_dac to clk_reg: the taken toggle into its synchroniser in clk_reg, the
# only path between the two clocks in that direction; it changes once a
# transfer, so it too is bounded by the faster clock's period without a hold
# check.
set_max_delay 1250 -ignore_clock_latency -from $dac_test_to -to $dac_test_from
set_false_path -hold -from $dac_test_to -to $dac_test_from
