# Power analysis of our own: an OpenSTA estimate of one stage's database on the
# workload's activity, the sign-off command's per-instance power by unit, and the
# share of workload cycles in which each register group changes (RTL)

POWER_HOME := $(CURDIR)/build/power
POWER_DB ?= $(RESULTS)/3_place.odb
POWER_SPEF ?=
POWER_OUT ?= $(POWER_HOME)/$(basename $(notdir $(POWER_DB)))
POWER_TSV ?=
POWER_THREADS ?= 4
POWER_CELL_MODELS := $(POWER_HOME)/cells/asap7_cells.v
POWER_CONFIG := signoff/txe.toml
POWER_SIMULATE = scripts/power/simulate.sh

# The flow's settings give the Liberty lists (TT, three thresholds, SRAMs)
POWER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(POWER_OUT))/flow \
	NUM_CORES=$(POWER_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"
POWER_ENV = POWER_DB=$(abspath $(POWER_DB)) POWER_WORK=$(abspath $(POWER_OUT)) \
	POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
	POWER_ACTIVITY=$(abspath $(POWER_OUT))/activity.tsv \
	POWER_TABLE=$(abspath $(POWER_OUT))/instances.tsv \
	POWER_CELLS=$(abspath $(POWER_OUT))/cells.tsv TXE_ROOT=$(CURDIR)

# Cell table of the database under the functional constraints
POWER_CELL_TABLE = test -f $(POWER_DB) || { echo "POWER FAIL no database $(POWER_DB)"; exit 1; }; \
	mkdir -p $(POWER_OUT); \
	$(POWER_ENV) $(POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power/units.tcl RUN_LOG_NAME_STEM=units \
	  > $(POWER_OUT)/units.log 2>&1 || { tail -n 5 $(POWER_OUT)/units.log; exit 1; }; \
	grep -q "^POWER cells" $(POWER_OUT)/units.log || { echo "POWER FAIL no cell table; see $(POWER_OUT)/units.log"; exit 1; }

.PHONY: power-estimate power-units register-activity power-faults

$(POWER_CELL_MODELS): scripts/sim/cell_models.py
	python3 scripts/sim/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Netlist of the database, the workload on it in Verilator cut to the
# steady-state window, then OpenSTA with that activity on every pin
power-estimate: $(POWER_CELL_MODELS)
	@$(POWER_CELL_TABLE)
	TXE_ODB=$(abspath $(POWER_DB)) TXE_NETLIST=$(abspath $(POWER_OUT))/txe.v \
	  $(OPENROAD_CHECK) -threads $(POWER_THREADS) scripts/sim/write_netlist.tcl > $(POWER_OUT)/netlist.log
	test -s $(POWER_OUT)/txe.v
	$(POWER_SIMULATE) netlist $(POWER_OUT) $(POWER_THREADS) $(POWER_CELL_MODELS) $(POWER_OUT)/txe.v
	$(POWER_ENV) $(POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power/estimate.tcl RUN_LOG_NAME_STEM=estimate \
	  > $(POWER_OUT)/estimate.log 2>&1 || { tail -n 5 $(POWER_OUT)/estimate.log; exit 1; }
	python3 scripts/power/check_estimate.py $(POWER_OUT)/estimate.log
	python3 scripts/power/tables.py --power $(POWER_OUT)/instances.tsv --cells $(POWER_OUT)/cells.tsv \
	  --config $(POWER_CONFIG) --out $(POWER_OUT) \
	  --title "Power estimate (own, OpenSTA, TT) of $(notdir $(POWER_DB)) on the workload's steady-state window" \
	  --note "$$(cat $(POWER_OUT)/activity.txt)" \
	  --note "Parasitics: $$(sed -n 's/^POWER parasitics //p' $(POWER_OUT)/estimate.log). $$(sed -n 's/^POWER clock slew/Clock slew/p' $(POWER_OUT)/estimate.log)"

# The sign-off command's power/instances.tsv by group and unit; POWER_DB is
# the database that it measured, for the unit of each unnamed cell
power-units:
	test -n "$(POWER_TSV)" && test -f "$(POWER_TSV)" || { echo "POWER FAIL no power table POWER_TSV=$(POWER_TSV)"; exit 1; }
	@$(POWER_CELL_TABLE)
	python3 scripts/power/tables.py --power $(POWER_TSV) --cells $(POWER_OUT)/cells.tsv \
	  --config $(POWER_CONFIG) --out $(POWER_OUT) \
	  --title "Power of the sign-off run's $(POWER_TSV) on $(notdir $(POWER_DB))"

# RTL workload with every level traced; the flip-flops of each group are
# counted in POWER_DB
REGISTER_OUT ?= $(POWER_HOME)/register_activity
register-activity: POWER_OUT = $(REGISTER_OUT)
register-activity: $(POWER_CELL_MODELS)
	@$(POWER_CELL_TABLE)
	$(POWER_SIMULATE) rtl $(REGISTER_OUT)/rtl $(POWER_THREADS) $(POWER_CELL_MODELS)
	python3 scripts/power/register_activity.py $(REGISTER_OUT)/rtl/window.vcd $(REGISTER_OUT)/cells.tsv $(REGISTER_OUT)

# Each check fails once on a bad input: a missing database, an empty and a
# cut VCD, a power table with an unknown layout and one with an unmapped
# instance. Every step must fail, and with its own message.
POWER_FAULTS = $(POWER_HOME)/faults
power-faults:
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	scripts/power/faults.sh $(POWER_FAULTS) "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" $(firstword $(wildcard $(POWER_HOME)/*/cells.tsv))
