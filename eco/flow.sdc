# txe functional mode as the ECO's repair reads it, with the DAC_TEST crossing (ps, fF)
source $::env(TXE_ROOT)/constraints/flow.sdc
source $::env(TXE_ROOT)/eco/dac_test.sdc
