# ECO 1 synthesis: the release 1.1 settings on the patched copy of the RTL
include $(dir $(DESIGN_CONFIG))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(TXE_ROOT)/build/eco1/src/rtl/*.sv))
