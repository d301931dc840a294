# ECO 2 (release 1.4): the one-shot CRC error, a metal-only change on release 1.3's final database

ECO2_HOME := $(CURDIR)/build/eco2
ECO2_SRC := $(ECO2_HOME)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/crc_error_rtl.patch eco/crc_error_tb.patch eco/crc_error_power_tb.patch
ECO2_SYNTH_HOME := $(ECO2_HOME)/synth
ECO2_SYNTH := $(ECO2_SYNTH_HOME)/results/asap7/txe/base/1_2_yosys.v

.PHONY: eco2-src eco2-synth

# Patched copy of rtl/ and tb/: ECO 1's patches, then ECO 2's
eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  (cd $(ECO2_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

# Synthesis of the patched copy with release 1.1's settings; its netlist is
# the ECO's files.synth
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(ECO2_SRC)/.patched flow/config.mk eco/eco2_config.mk flow/synth.tcl constraints/flow.sdc
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/eco2_config.mk \
	  WORK_HOME=$(ECO2_SYNTH_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" synth
	test -s $@

# The stage starts from release 1.3's final database and writes the flow
# variant 'eco2'; ECO2_VARIANT names another variant for a repeat
ECO2_START ?= $(SPARE_RESULTS)/6_final.odb
ECO2_START_SDC := $(dir $(ECO2_START))5_route.sdc
ECO2_VARIANT ?= eco2
ECO2_RESULTS := $(WORK_HOME)/results/asap7/txe/$(ECO2_VARIANT)
ECO2_REPORTS := $(WORK_HOME)/reports/asap7/txe/$(ECO2_VARIANT)
ECO2_WORK := $(ECO2_HOME)/$(ECO2_VARIANT)
ECO2_ORFS = $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) TXE_FLOW=$(ECO1_FLOW)
ECO2_CHAINS_IN := $(WORK_HOME)/reports/asap7/txe/eco1/scan_chains.txt
ECO2_CHAINS := $(ECO2_REPORTS)/scan_chains.txt
ECO2_NETS := $(ECO2_WORK)/nets.tcl

.PHONY: eco2-nets eco2 eco2-final

# The nets that the spares join, found by function on the start database
eco2-nets: $(ECO2_NETS)

$(ECO2_NETS): $(ECO2_START) eco/eco2_nets.py eco/cone_patch.py eco/dump_netlist.tcl $(ECO1_FLOW)/.linked
	mkdir -p $(ECO2_WORK) $(ECO2_RESULTS) $(ECO2_REPORTS)
	TXE_DUMP_ODB=$(ECO2_START) TXE_DUMP_OUT=$(ECO2_WORK)/start.dump \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=5_0_eco2_dump
	$(MAKE) spare-map SPARE_CHECK_DB=$(ECO2_START) SPARE_MAP=$(ECO2_WORK)/start_spare_map.csv
	python3 eco/eco2_nets.py --database $(ECO2_WORK)/start.dump --platform $(FLOW_HOME)/platforms/asap7 \
	  --groups $(ECO2_WORK)/start_spare_map.csv --tcl $@.tmp
	mv $@.tmp $@

# Edit, then the route of the changed nets among the held ones
ECO2_STAGE_ENV = TXE_ECO2_IN=$(ECO2_START) TXE_ECO2_NETS=$(ECO2_NETS) \
	TXE_ECO2_CHAINS_IN=$(ECO2_CHAINS_IN) TXE_ECO2_CHAINS_OUT=$(ECO2_CHAINS) \
	TXE_ECO2_OUT=$(ECO2_RESULTS)/5_1_eco2_edit.odb TXE_ECO2_OUT_DEF=$(ECO2_WORK)/5_1_eco2_edit.def \
	TXE_ECO2_EDITED=$(ECO2_RESULTS)/5_1_eco2_edit.odb TXE_ECO2_DEF=$(ECO2_WORK)/5_1_eco2_edit.def \
	TXE_ECO2_ROUTED=$(ECO2_RESULTS)/5_2_eco2_route.odb TXE_ECO2_ROUTED_SPEF=$(ECO2_RESULTS)/5_2_eco2_route.spef \
	TXE_ECO2_SDC=$(CURDIR)/eco/flow.sdc TXE_ECO2_TIMING_MET=$(ECO2_WORK)/timing_met.txt \
	TXE_ECO2_CHANGED=$(ECO2_WORK)/changed_nets.txt TXE_ECO2_REPORT=$(ECO2_REPORTS)/eco2.txt \
	TXE_ECO2_RELEASE=$(CURDIR)/eco/eco2_release.txt

eco2: $(ECO2_RESULTS)/5_route.odb

$(ECO2_RESULTS)/5_route.odb: $(ECO2_NETS) eco/eco2_edit.tcl eco/eco2_route.py eco/eco2_timing.tcl eco/flow.sdc \
  eco/eco2_release.txt constraints/flow_shift.sdc $(ECO2_CHAINS_IN)
	rm -f $(ECO2_RESULTS)/5_1_eco2_edit.odb $(ECO2_RESULTS)/5_2_eco2_route.odb $(ECO2_WORK)/timing_met.txt
	$(ECO2_STAGE_ENV) $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_edit.tcl RUN_LOG_NAME_STEM=5_1_eco2_edit
	test -f $(ECO2_RESULTS)/5_1_eco2_edit.odb
	$(ECO2_STAGE_ENV) $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_route.py RUN_LOG_NAME_STEM=5_2_eco2_route
	test -f $(ECO2_RESULTS)/5_2_eco2_route.odb
	rm -f $(ECO2_RESULTS)/5_2_eco2_route.spef
	$(ECO2_STAGE_ENV) TXE_ECO2_TIMING_TAG=func \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_timing.tcl RUN_LOG_NAME_STEM=5_3_eco2_timing_func
	$(ECO2_STAGE_ENV) TXE_ECO2_TIMING_TAG=shift TXE_ECO2_SDC=$(CURDIR)/constraints/flow_shift.sdc \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_timing.tcl RUN_LOG_NAME_STEM=5_3_eco2_timing_shift
	test "$$(grep -c 'wns' $(ECO2_WORK)/timing_met.txt)" -eq 2
	cp $(ECO2_START_SDC) $(ECO2_RESULTS)/5_route.sdc
	cp $(ECO2_RESULTS)/5_2_eco2_route.odb $@

# The router's checker on the routed database around the changed nets: a
# marker that names a changed net fails it
ECO2_DRC := $(ECO2_REPORTS)/eco2_drc_markers.txt

.PHONY: eco2-drc

eco2-drc: $(ECO2_DRC)

$(ECO2_DRC): $(ECO2_RESULTS)/5_route.odb eco/eco2_drc.py eco/eco2_release.txt
	rm -f $@ $(ECO2_REPORTS)/eco2_drc.txt
	$(ECO2_STAGE_ENV) TXE_ECO2_REPORT=$(ECO2_REPORTS)/eco2_drc.txt TXE_ECO2_DRC=$@.tmp \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_drc.py RUN_LOG_NAME_STEM=5_4_eco2_drc
	mv $@.tmp $@

# Final report and GDS of the result, after the routing check
eco2-final: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb | $(ECO2_DRC)
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds
	test -f $(ECO2_RESULTS)/6_final.odb
	test -f $@

# Repeat of the stage in the variant eco2_repeat from the same start: every
# database it writes must have the same md5 as the first run's
ECO2_REPEAT_REPORT := $(ECO2_HOME)/repeat.txt
ECO2_STAGE_DBS := 5_1_eco2_edit 5_2_eco2_route 5_route 6_final

.PHONY: eco2-repeat

eco2-repeat: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) eco2-final ECO2_VARIANT=eco2_repeat
	bash eco/compare_runs.sh $(ECO2_RESULTS) $(WORK_HOME)/results/asap7/txe/eco2_repeat \
	  "$(ECO2_STAGE_DBS)" > $(ECO2_REPEAT_REPORT); \
	  status=$$?; cat $(ECO2_REPEAT_REPORT); exit $$status

# Netlist simulations of release 1.4: reset, the scan flush on the chains
# that the edit wrote, and the power-state testbench of ECO 2's patch, which
# also arms a CRC error across the power-down
ECO2_SIM_DB := $(ECO2_RESULTS)/6_final.odb
ECO2_USED = $(shell sed -n 's/^used \([^ ]*\) .*/\1/p' $(ECO2_REPORTS)/eco2.txt 2>/dev/null)
ECO2_CLAMPS := spare_aon1_and2_0

.PHONY: eco2-sims eco2-sim-power eco2-checks eco2-domains-fault eco2-upf-flat eco2-views eco2-picture

eco2-sims: $(ECO2_SRC)/.patched
	@status=0; \
	$(MAKE) sim-xreset sim-scan SIM_DB=$(ECO2_SIM_DB) SIM_CHAINS=$(ECO2_CHAINS) || status=1; \
	$(MAKE) eco2-sim-power SIM_DB=$(ECO2_SIM_DB) || status=1; \
	exit $$status

# sims.mk is read after this file, so its names are used in the recipe only
eco2-sim-power:
	$(MAKE) $(SIM_CELLS) $(SIM_NETLIST) $(SIM_WORK)/netlist_probes.svh
	$(ICARUS) $(ECO2_SRC)/tb/power_state_tb.sv power_state_tb $(SIM_NETLIST) $(SIM_CELLS) $(SIM_WORK) 900 \
	  +gen_preload +seed=$(SIM_SEED)

# Own checks on release 1.4: the domain check knows the new clamp by name,
# the spare check holds the spares in use as logic, and the UPF check reads
# the flat power intent of the database
ECO2_UPF_FLAT := build/upf_flat/release-1.4/txe_flat.upf

eco2-checks:
	@test -n "$(ECO2_USED)" || { echo "eco2-checks: no spares in use in $(ECO2_REPORTS)/eco2.txt"; exit 1; }
	@status=0; \
	TXE_DOMAIN_CLAMPS="$(ECO2_CLAMPS)" $(MAKE) -k check-utilisation check-domains check-slvt check-floorplan \
	  check-bumps check-clocks CHECK_DB=$(ECO2_SIM_DB) CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb || status=1; \
	TXE_SPARES_USED="$(ECO2_USED)" $(MAKE) check-spares SPARE_CHECK_DB=$(ECO2_SIM_DB) || status=1; \
	TXE_SPARES_USED="$(ECO2_USED)" $(MAKE) check-spares-fault SPARE_CHECK_DB=$(ECO2_SIM_DB) \
	  SPARE_FAULTS="$(SPARE_FAULTS) spare_used_tied:check_spares" SPARE_FAULT_HOME=$(ECO2_HOME)/faults || status=1; \
	$(MAKE) eco2-upf-flat || status=1; \
	$(MAKE) eco2-domains-fault || status=1; \
	exit $$status

# The domain check must fail on release 1.4 when it is not told the new clamp
eco2-domains-fault:
	mkdir -p $(ECO2_HOME)/faults
	! env -u TXE_DOMAIN_CLAMPS $(MAKE) check-domains CHECK_DB=$(ECO2_SIM_DB) > $(ECO2_HOME)/faults/domains_unnamed_clamp.log 2>&1
	grep -q "$(ECO2_CLAMPS)" $(ECO2_HOME)/faults/domains_unnamed_clamp.log
	@echo "eco2-domains-fault: the domain check fails without the new clamp's name, as it must"

eco2-upf-flat:
	$(MAKE) check-upf-flat check-upf-flat-fault UPF_FLAT_DB=$(ECO2_SIM_DB) UPF_FLAT_OUT=$(ECO2_UPF_FLAT) \
	  UPF_FLAT_WORK=build/upf_flat/faults-1.4
	grep -q "$(ECO2_CLAMPS)" $(ECO2_UPF_FLAT)
	@echo "eco2-upf-flat: the flat power intent names the clamp $(ECO2_CLAMPS)"

# Hand-off views of release 1.4, with the spare map (used spares marked)
# and the flat power intent. The abstract must be the same file as release
# 1.3's.
ECO2_VIEWS := build/views-eco2
ECO2_VIEWS_START := build/views-spare

eco2-views:
	TXE_VIEW_EXTRA_SDC=eco/dac_test.sdc TXE_VIEW_EXTRA_MODES="func txoff" \
	  $(MAKE) views VIEWS=$(ECO2_VIEWS) VIEWS_DB=$(ECO2_SIM_DB) VIEWS_GDS=$(ECO2_RESULTS)/6_final.gds
	$(MAKE) $(ECO2_VIEWS_START)/txe.lef VIEWS=$(ECO2_VIEWS_START) VIEWS_DB=$(ECO2_START)
	cmp $(ECO2_VIEWS_START)/txe.lef $(ECO2_VIEWS)/txe.lef
	@echo "eco2-views: the abstracts of release 1.3 and release 1.4 are the same file"
	$(MAKE) spare-map SPARE_MAP=$(ECO2_HOME)/spare_map_all.csv SPARE_CHECK_DB=$(ECO2_SIM_DB)
	python3 eco/spare_map_used.py --map $(ECO2_HOME)/spare_map_all.csv --used "$(ECO2_USED)" \
	  --out $(ECO2_VIEWS)/spare_map.csv
	cp $(ECO2_UPF_FLAT) $(ECO2_VIEWS)/txe_flat.upf

# Picture of release 1.4's final database with the change's cells and nets
eco2-picture:
	TXE_ODB=$(ECO2_SIM_DB) TXE_BOXES=$(ECO2_HOME)/picture_boxes.txt $(OPENROAD_CHECK) flow/picture.tcl
	TXE_ODB=$(ECO2_SIM_DB) TXE_ECO2_CHANGED=$(ECO2_WORK)/changed_nets.txt TXE_ECO2_SHAPES=$(ECO2_HOME)/picture_shapes.txt \
	  $(OPENROAD_CHECK) eco/eco2_shapes.tcl
	TXE_BOXES=$(ECO2_HOME)/picture_boxes.txt TXE_ECO2_SHAPES=$(ECO2_HOME)/picture_shapes.txt TXE_PNG=runs/eco2-final.png \
	  klayout -b -r eco/eco2_picture.py
	test -s runs/eco2-final.png

# Mask list: release 1.3's and 1.4's GDS compared layer by layer; only the
# routing layers M1 to M7 and their vias V1 to V6 may differ. The comparison
# must also fail on a copy of release 1.4's GDS with one cell moved.
ECO2_MASKS := $(ECO2_HOME)/masks.rst
ECO2_MASK_ALLOWED := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
ECO2_MASK_FAULT := $(ECO2_HOME)/mask_fault

.PHONY: eco2-masks eco2-masks-fault

eco2-masks:
	TXE_MASK_OLD=$(SPARE_RESULTS)/6_final.gds TXE_MASK_NEW=$(ECO2_RESULTS)/6_final.gds \
	  TXE_MASK_ALLOWED="$(ECO2_MASK_ALLOWED)" TXE_MASK_REPORT=$(ECO2_MASKS) klayout -b -r scripts/views/compare_masks.py
	cat $(ECO2_MASKS)
	grep -q "^MASKS PASS" $(ECO2_MASKS)

eco2-masks-fault:
	mkdir -p $(ECO2_MASK_FAULT)
	TXE_MASK_IN=$(ECO2_RESULTS)/6_final.gds TXE_MASK_OUT=$(ECO2_MASK_FAULT)/moved_cell.gds \
	  klayout -b -r tests/faults/mask_moved_cell.py
	! TXE_MASK_OLD=$(ECO2_RESULTS)/6_final.gds TXE_MASK_NEW=$(ECO2_MASK_FAULT)/moved_cell.gds \
	  TXE_MASK_ALLOWED="$(ECO2_MASK_ALLOWED)" TXE_MASK_REPORT=$(ECO2_MASK_FAULT)/masks.rst \
	  klayout -b -r scripts/views/compare_masks.py
	grep -q "^MASKS FAIL" $(ECO2_MASK_FAULT)/masks.rst
	@echo "eco2-masks-fault: the comparison fails on the GDS with one cell moved, as it must"

# Release 1.4: the chain of release 1.3 (release 1.1 and ECO 1 built where
# absent with address-space randomisation off, then the spares), ECO 2's
# synthesis and stage, then three lanes side by side: the sign-off run that
# records runs/signoff.csv, the release run, and the netlist simulations,
# own checks, views, mask list and picture; last the lock of every
# configuration. The chain's own sign-off runs are left out to keep the
# release within five hours; the chain's databases are compared by md5 with
# those of release 1.3's run instead. Each part runs even when one before it
# fails, and its time goes to build/release_1.4_time.txt; the target fails
# if any part did.
RELEASE_14_TIMES := $(CURDIR)/build/release_1.4_time.txt
RELEASE_14_JOBS ?= 6

# one lane: each "name:command" in turn, timed
define RELEASE_14_LANE
status=0; \
for part in $(1); do \
  name=$${part%%:*}; \
  start=$$(date +%s); \
  sh -c "$${part#*:}" > $(CURDIR)/build/release_1.4_$$name.log 2>&1 || { status=1; echo "release-1.4: $$name failed"; }; \
  echo "$$name $$(( $$(date +%s) - start ))" >> $(RELEASE_14_TIMES); \
done; \
exit $$status
endef

.PHONY: release-1.4 stage-times-1.4

release-1.4:
	@: > $(RELEASE_14_TIMES); \
	status=0; \
	( $(call RELEASE_14_LANE,"chain:setarch $$(uname -m) -R $(MAKE) eco1-final" \
	    "spare:$(MAKE) spare-final" \
	    "synth_eco2:$(MAKE) eco2-synth" \
	    "eco2:setarch $$(uname -m) -R $(MAKE) eco2-final") ) || status=1; \
	( $(call RELEASE_14_LANE,"signoff_eco2:signoff run signoff/txe-eco2.toml -j $(RELEASE_14_JOBS) --record") ) & record=$$!; \
	( $(call RELEASE_14_LANE,"release_eco2:signoff run signoff/txe-eco2.toml -j $(RELEASE_14_JOBS) --release --out build/signoff/txe-eco2-release") ) & release=$$!; \
	( $(call RELEASE_14_LANE,"sims_eco2:$(MAKE) eco2-sims" \
	    "checks_eco2:$(MAKE) -k eco2-checks" \
	    "views_eco2:$(MAKE) eco2-views" \
	    "masks_eco2:$(MAKE) eco2-masks eco2-masks-fault" \
	    "picture_eco2:$(MAKE) eco2-picture") ) || status=1; \
	wait $$record || status=1; \
	wait $$release || status=1; \
	( $(call RELEASE_14_LANE,"locks:for name in txe txe-eco1 txe-spare txe-eco2; do signoff run signoff/\$$name.toml --only lock --out build/signoff/lock-\$$name || exit 1; done") ) || status=1; \
	$(MAKE) stage-times-1.4 || status=1; \
	grep -h "SIGNOFF\|failed\|PASS\|FAIL" $(CURDIR)/build/release_1.4_*.log | tail -40; \
	exit $$status

stage-times-1.4:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(WORK_HOME)/logs/asap7/txe/base \
	  $(WORK_HOME)/logs/asap7/txe/eco $(WORK_HOME)/logs/asap7/txe/eco1 $(WORK_HOME)/logs/asap7/txe/spare \
	  $(WORK_HOME)/logs/asap7/txe/eco2 > $(STAGE_TIMES)
	cat $(RELEASE_14_TIMES) >> $(STAGE_TIMES)
	cat $(STAGE_TIMES)

# CI has no routed database, so the mask comparison runs on the GDS of the
# placed database: the same file must pass, the copy with one cell moved
# must fail
ECO2_MASK_CI := $(ECO2_HOME)/mask_ci
ECO2_MASK_CI_RESULTS := $(WORK_HOME)/results/asap7/txe/mask_ci

.PHONY: eco2-masks-ci

eco2-masks-ci: $(ECO1_FLOW)/.linked
	mkdir -p $(ECO2_MASK_CI) $(ECO2_MASK_CI_RESULTS) $(WORK_HOME)/logs/asap7/txe/mask_ci $(WORK_HOME)/reports/asap7/txe/mask_ci
	rm -f $(ECO2_MASK_CI_RESULTS)/6_final.gds $(ECO2_MASK_CI_RESULTS)/6_1_merged.gds
	TXE_ODB=$(RESULTS)/3_place.odb TXE_DEF=$(ECO2_MASK_CI_RESULTS)/6_final.def $(OPENROAD_CHECK) eco/eco2_def.tcl
	$(ORFS) FLOW_VARIANT=mask_ci TXE_FLOW=$(ECO1_FLOW) do-gds
	test -s $(ECO2_MASK_CI_RESULTS)/6_final.gds
	TXE_MASK_OLD=$(ECO2_MASK_CI_RESULTS)/6_final.gds TXE_MASK_NEW=$(ECO2_MASK_CI_RESULTS)/6_final.gds \
	  TXE_MASK_ALLOWED="$(ECO2_MASK_ALLOWED)" TXE_MASK_REPORT=$(ECO2_MASK_CI)/same.rst klayout -b -r scripts/views/compare_masks.py
	grep -q "^MASKS PASS" $(ECO2_MASK_CI)/same.rst
	TXE_MASK_IN=$(ECO2_MASK_CI_RESULTS)/6_final.gds TXE_MASK_OUT=$(ECO2_MASK_CI)/moved_cell.gds \
	  klayout -b -r tests/faults/mask_moved_cell.py
	! TXE_MASK_OLD=$(ECO2_MASK_CI_RESULTS)/6_final.gds TXE_MASK_NEW=$(ECO2_MASK_CI)/moved_cell.gds \
	  TXE_MASK_ALLOWED="$(ECO2_MASK_ALLOWED)" TXE_MASK_REPORT=$(ECO2_MASK_CI)/moved.rst \
	  klayout -b -r scripts/views/compare_masks.py
	grep -q "^MASKS FAIL" $(ECO2_MASK_CI)/moved.rst
	@echo "eco2-masks-ci: the comparison passes on the same GDS and fails on the one with a cell moved"
