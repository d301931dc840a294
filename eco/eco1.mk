# ECO 1 (release 1.2): DAC test level, on release 1.1's final database

ECO1_HOME := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1_HOME)/src
ECO1_PATCHES := eco/dac_test_rtl.patch eco/dac_test_tb.patch
ECO1_SYNTH_HOME := $(ECO1_HOME)/synth
ECO1_SYNTH := $(ECO1_SYNTH_HOME)/results/asap7/txe/base/1_2_yosys.v

.PHONY: eco1-src eco1-synth

# Patched copy of rtl/ and tb/
eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  (cd $(ECO1_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

# Synthesis of the patched copy with release 1.1's settings; its netlist is
# the ECO's files.synth
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_SRC)/.patched flow/config.mk eco/config.mk flow/synth.tcl constraints/flow.sdc
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	  WORK_HOME=$(ECO1_SYNTH_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" synth
	test -s $@

# The ECO stage. Its start is release 1.1's final database, built first if
# it is absent; the stage writes the flow variant 'eco1'.
# ECO1_VARIANT names another variant for a repeat of the stage.
ECO1_START := $(FINAL_RESULTS)/6_final.odb
ECO1_VARIANT ?= eco1
ECO1_RESULTS := $(WORK_HOME)/results/asap7/txe/$(ECO1_VARIANT)
ECO1_REPORTS := $(WORK_HOME)/reports/asap7/txe/$(ECO1_VARIANT)
ECO1_PATCH_HOME := $(ECO1_HOME)/patch
ECO1_ORFS = $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) TXE_FLOW=$(ECO1_FLOW)

# The flow scripts as the ECO reads them: release 1.1's, linked, except the
# slew repeaters, which eco/slew_repeaters.tcl wraps so that a repeater's
# loads are connected in name order and the stage repeats
ECO1_FLOW := $(ECO1_HOME)/flow

$(ECO1_FLOW)/.linked: $(wildcard flow/*.tcl) eco/slew_repeaters.tcl
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_FLOW)
	for script in flow/*.tcl; do \
	  ln -s $(CURDIR)/$$script $(ECO1_FLOW)/; \
	done
	ln -sf $(CURDIR)/eco/slew_repeaters.tcl $(ECO1_FLOW)/slew_repeaters.tcl
	touch $@

.PHONY: eco1 eco1-patch eco1-final

$(ECO1_START):
	$(MAKE) final

# Patch: both netlists dumped, the changed registers' cones found
eco1-patch: $(ECO1_PATCH_HOME)/patch.tcl

$(ECO1_PATCH_HOME)/patch.tcl: $(ECO1_START) $(ECO1_SYNTH) eco/dump_netlist.tcl eco/cone_patch.py eco/changed_registers.txt \
  $(ECO1_FLOW)/.linked
	mkdir -p $(ECO1_PATCH_HOME)
	TXE_DUMP_ODB=$(ECO1_START) TXE_DUMP_OUT=$(ECO1_PATCH_HOME)/database.dump \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=5_0_dump_database
	TXE_DUMP_VERILOG=$(ECO1_SYNTH) TXE_DUMP_OUT=$(ECO1_PATCH_HOME)/synthesis.dump \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=5_0_dump_synthesis
	python3 eco/cone_patch.py --database $(ECO1_PATCH_HOME)/database.dump \
	  --synthesis $(ECO1_PATCH_HOME)/synthesis.dump --platform $(FLOW_HOME)/platforms/asap7 \
	  --changed eco/changed_registers.txt --tcl $@.tmp --summary $(ECO1_PATCH_HOME)/summary.json
	mv $@.tmp $@

# Edit, then the release 1.1 ECO rounds (flow/eco.tcl, unchanged) under the
# shift constraints and the functional ones with the DAC_TEST crossing, a
# shift check round and the hold swap, each routing only what it touched
ECO1_ROUND = rm -f $(ECO1_RESULTS)/$(2).odb $(ECO1_RESULTS)/$(2)_free.txt; \
	for attempt in 1 2 3; do \
	  TXE_ECO_IN=$(ECO1_RESULTS)/$(1).odb TXE_ECO_SPEF=$(ECO1_RESULTS)/$(1).spef \
	    TXE_ECO_OUT=$(ECO1_RESULTS)/$(2).odb TXE_ECO_OUT_SPEF=$(ECO1_RESULTS)/$(2).spef \
	    TXE_ECO_FREE=$(ECO1_RESULTS)/$(2)_free.txt \
	    TXE_ECO_SDC=$(CURDIR)/$(3) TXE_ECO_TAG=$(4) TXE_ECO_REPAIR=1 TXE_ECO_CLOCK=0 \
	    $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2)_$$attempt && break; \
	done; \
	test -f $(ECO1_RESULTS)/$(2).odb

eco1: $(ECO1_RESULTS)/5_route.odb

$(ECO1_RESULTS)/5_route.odb: $(ECO1_PATCH_HOME)/patch.tcl eco/eco1_edit.tcl eco/flow.sdc eco/dac_test.sdc \
  $(ECO1_FLOW)/.linked flow/eco.tcl flow/hold_swap.tcl constraints/flow.sdc constraints/flow_shift.sdc
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	TXE_ECO1_IN=$(ECO1_START) TXE_ECO1_SDC=$(CURDIR)/eco/flow.sdc TXE_ECO1_PATCH=$(ECO1_PATCH_HOME)/patch.tcl \
	  TXE_ECO1_CHAINS_IN=$(WORK_HOME)/reports/asap7/txe/base/scan_chains.txt \
	  TXE_ECO1_CHAINS_OUT=$(ECO1_REPORTS)/scan_chains.txt \
	  TXE_ECO1_OUT=$(ECO1_RESULTS)/5_1_eco1_edit.odb TXE_ECO1_OUT_SPEF=$(ECO1_RESULTS)/5_1_eco1_edit.spef \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_edit.tcl RUN_LOG_NAME_STEM=5_1_eco1_edit
	test -f $(ECO1_RESULTS)/5_1_eco1_edit.odb
	$(call ECO1_ROUND,5_1_eco1_edit,5_2_eco1_shift,constraints/flow_shift.sdc,eco1_shift)
	$(call ECO1_ROUND,5_2_eco1_shift,5_3_eco1_func,eco/flow.sdc,eco1_func)
	$(call ECO1_ROUND,5_3_eco1_func,5_4_eco1_shift_check,constraints/flow_shift.sdc,eco1_shift_check)
	TXE_SWAP_IN=$(ECO1_RESULTS)/5_4_eco1_shift_check.odb TXE_SWAP_SPEF=$(ECO1_RESULTS)/5_4_eco1_shift_check.spef \
	  TXE_SWAP_OUT=$(ECO1_RESULTS)/5_5_eco1_hold_swap.odb \
	  $(ECO1_ORFS) SDC_FILE=$(CURDIR)/eco/flow.sdc run RUN_SCRIPT=$(CURDIR)/flow/hold_swap.tcl RUN_LOG_NAME_STEM=5_5_eco1_hold_swap
	test -f $(ECO1_RESULTS)/5_5_eco1_hold_swap.odb
	cp $(FINAL_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO1_RESULTS)/5_5_eco1_hold_swap.odb $@

# Fill, final report and GDS of the ECO result
eco1-final: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	test -f $(ECO1_RESULTS)/6_final.odb
	test -f $@

# Repeat of the whole ECO stage in the variant eco1_repeat from the same
# start: every database it writes must have the same md5 as the first run's
ECO1_REPEAT_REPORT := $(ECO1_HOME)/repeat.txt
ECO1_STAGE_DBS := 5_1_eco1_edit 5_2_eco1_shift 5_3_eco1_func 5_4_eco1_shift_check 5_5_eco1_hold_swap 6_final

.PHONY: eco1-repeat eco1-compare-fault

eco1-repeat: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) eco1-final ECO1_VARIANT=eco1_repeat
	bash eco/compare_runs.sh $(ECO1_RESULTS) $(WORK_HOME)/results/asap7/txe/eco1_repeat \
	  "$(ECO1_STAGE_DBS)" > $(ECO1_REPEAT_REPORT); \
	  status=$$?; cat $(ECO1_REPEAT_REPORT); exit $$status

# The comparison fails on a database that differs and on one that is missing
ECO1_COMPARE_FAULT := $(ECO1_HOME)/compare_fault

eco1-compare-fault:
	rm -rf $(ECO1_COMPARE_FAULT)
	mkdir -p $(ECO1_COMPARE_FAULT)/first $(ECO1_COMPARE_FAULT)/second
	echo same > $(ECO1_COMPARE_FAULT)/first/same.odb
	echo same > $(ECO1_COMPARE_FAULT)/second/same.odb
	echo first > $(ECO1_COMPARE_FAULT)/first/differs.odb
	echo second > $(ECO1_COMPARE_FAULT)/second/differs.odb
	bash eco/compare_runs.sh $(ECO1_COMPARE_FAULT)/first $(ECO1_COMPARE_FAULT)/second same
	! bash eco/compare_runs.sh $(ECO1_COMPARE_FAULT)/first $(ECO1_COMPARE_FAULT)/second "same differs"
	! bash eco/compare_runs.sh $(ECO1_COMPARE_FAULT)/first $(ECO1_COMPARE_FAULT)/second "same missing"

# Netlist simulations of the ECO's final netlist: reset and scan flush as in
# release 1.1 (the chains that the edit wrote), and the patched power-state
# testbench, which forces a pair through power-down and restore
ECO1_SIM_DB := $(ECO1_RESULTS)/6_final.odb

.PHONY: eco1-sims eco1-sim-power-patched eco1-checks eco1-views

eco1-sims: $(ECO1_SRC)/.patched
	@status=0; \
	$(MAKE) sim-xreset sim-scan SIM_DB=$(ECO1_SIM_DB) SIM_CHAINS=$(ECO1_REPORTS)/scan_chains.txt || status=1; \
	$(MAKE) eco1-sim-power-patched SIM_DB=$(ECO1_SIM_DB) || status=1; \
	exit $$status

# sims.mk is read after this file, so its names are used in the recipe only
eco1-sim-power-patched:
	$(MAKE) $(SIM_CELLS) $(SIM_NETLIST) $(SIM_WORK)/netlist_probes.svh
	$(ICARUS) $(ECO1_SRC)/tb/power_state_tb.sv power_state_tb $(SIM_NETLIST) $(SIM_CELLS) $(SIM_WORK) 900 \
	  +gen_preload +seed=$(SIM_SEED)

# Own checks on the ECO's final database (the utilisation check reads the
# floorplan of release 1.1, which the ECO keeps), the UPF check among them
eco1-checks:
	$(MAKE) -k checks CHECK_DB=$(ECO1_SIM_DB) CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb

# Hand-off views of the ECO's final database, with its constraints in func
# and txoff; release 1.1's views of the start database are built too if they
# are absent, and the two abstracts must be the same file (outline, pins,
# pin order and obstructions). The comparison must also fail on a copy of
# release 1.1's abstract with one pin moved. Each folder gets its release's
# flat power intent, as make check-upf-flat-both wrote and checked it.
ECO1_VIEWS := build/views-eco1
ECO1_VIEWS_START := build/views

eco1-views:
	TXE_VIEW_EXTRA_SDC=eco/dac_test.sdc TXE_VIEW_EXTRA_MODES="func txoff" \
	  $(MAKE) views VIEWS=$(ECO1_VIEWS) VIEWS_DB=$(ECO1_SIM_DB) VIEWS_GDS=$(ECO1_RESULTS)/6_final.gds
	$(MAKE) views VIEWS=$(ECO1_VIEWS_START) VIEWS_DB=$(ECO1_START) VIEWS_GDS=$(FINAL_RESULTS)/6_final.gds
	cmp $(ECO1_VIEWS_START)/txe.lef $(ECO1_VIEWS)/txe.lef
	@echo "eco1-views: the abstracts of release 1.1 and release 1.2 are the same file"
	sed '0,/^\( *RECT \)\([0-9.]*\)/s//\1999.000/' $(ECO1_VIEWS_START)/txe.lef > $(ECO1_VIEWS)/check/txe_moved_pin.lef
	! cmp -s $(ECO1_VIEWS_START)/txe.lef $(ECO1_VIEWS)/check/txe_moved_pin.lef
	@echo "eco1-views: the comparison fails on the abstract with one pin moved, as it must"
	cp build/upf_flat/release-1.2/txe_flat.upf $(ECO1_VIEWS)/txe_flat.upf
	cp build/upf_flat/release-1.1/txe_flat.upf $(ECO1_VIEWS_START)/txe_flat.upf

# Picture of the ECO's final database, cells coloured by the rail on their power pin
.PHONY: eco1-picture

eco1-picture:
	$(MAKE) picture RESULTS=$(ECO1_RESULTS) PICTURE_DB=6_final.odb PICTURE_PNG=runs/eco1-final.png
	test -s runs/eco1-final.png
