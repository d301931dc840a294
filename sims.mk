# Netlist simulations in Icarus: power-down and restore, reset from unknown state, scan flush.
# They run on a netlist written from the latest database; SIM_NETLIST=path runs them on another,
# for example one that scripts/sim/plant_fault.py has written with a fault.

SIM_HOME := build/sims
SIM_DB ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb) $(RESULTS)/3_place.odb)
SIM_DB_NETLIST := $(SIM_HOME)/$(notdir $(patsubst %/,%,$(dir $(SIM_DB))))_$(basename $(notdir $(SIM_DB)))/txe.v
SIM_NETLIST ?= $(SIM_DB_NETLIST)
SIM_WORK = $(patsubst %/,%,$(dir $(SIM_NETLIST)))
SIM_CELLS := $(SIM_HOME)/cells/asap7_cells.v
SIM_CHAINS ?= $(WORK_HOME)/reports/asap7/txe/base/scan_chains.txt
SIM_SEED ?= 1
ICARUS = scripts/sim/icarus.sh

.PHONY: sims sim-power sim-xreset sim-scan

sims: sim-xreset sim-scan sim-power

$(SIM_CELLS): scripts/sim/cell_models.py
	python3 scripts/sim/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(SIM_DB_NETLIST): $(SIM_DB) scripts/sim/write_netlist.tcl
	mkdir -p $(dir $@)
	TXE_ODB=$(SIM_DB) TXE_NETLIST=$@ $(OPENROAD_CHECK) scripts/sim/write_netlist.tcl
	test -s $@

%/netlist_probes.svh: %/txe.v scripts/sim/netlist_probes.py
	python3 scripts/sim/netlist_probes.py $< $@

# Power-down and restore with VDD_TX state unknown while off
sim-power: $(SIM_CELLS) $(SIM_NETLIST) $(SIM_WORK)/netlist_probes.svh
	$(ICARUS) tb/power_state_tb.sv power_state_tb $(SIM_NETLIST) $(SIM_CELLS) $(SIM_WORK) 900 \
	  +gen_preload +seed=$(SIM_SEED)

# Control outputs known once the block reset has acted, from unknown flip-flops
sim-xreset: $(SIM_CELLS) $(SIM_NETLIST)
	$(ICARUS) tb/xreset_tb.sv xreset_tb $(SIM_NETLIST) $(SIM_CELLS) $(SIM_WORK) 300

# A pattern through every scan chain at 100 MHz, and no bank written while shifting
sim-scan: $(SIM_CELLS) $(SIM_NETLIST) $(SIM_WORK)/netlist_probes.svh
	$(ICARUS) tb/scan_flush_tb.sv scan_flush_tb $(SIM_NETLIST) $(SIM_CELLS) $(SIM_WORK) 900 \
	  +chains=$(SIM_CHAINS) +seed=$(SIM_SEED)
