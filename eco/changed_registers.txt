# Registers whose next value the DAC_TEST patch changes (regular expressions on flat names)
u_aon/u_outstage\.(dac|echo)_sym\[\d+\].*
u_aon/u_regif\.reg_rdata\[\d+\].*
