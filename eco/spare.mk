# Spare cells (release 1.3), a base-layer ECO on release 1.2's final database

SPARE_HOME := $(CURDIR)/build/spare
SPARE_START ?= $(WORK_HOME)/results/asap7/txe/eco1/6_final.odb
SPARE_START_SDC := $(dir $(SPARE_START))5_route.sdc
SPARE_VARIANT ?= spare
SPARE_RESULTS := $(WORK_HOME)/results/asap7/txe/$(SPARE_VARIANT)
SPARE_REPORTS := $(WORK_HOME)/reports/asap7/txe/$(SPARE_VARIANT)
SPARE_ORFS = $(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) TXE_FLOW=$(ECO1_FLOW)

SPARE_ENV = TXE_SPARE_IN=$(SPARE_START) TXE_SPARE_SDC=$(CURDIR)/eco/flow.sdc TXE_SPARE_HOME=$(SPARE_HOME)/$(SPARE_VARIANT)

.PHONY: spare spare-plan spare-final

# The spares placed on the start database without routing, and the picture
# of the groups that the plan shows (runs/spare-plan.png)
SPARE_PLAN_ODB := $(SPARE_HOME)/plan/placed.odb

spare-plan: $(ECO1_FLOW)/.linked
	mkdir -p $(SPARE_HOME)/plan
	$(SPARE_ENV) TXE_SPARE_HOME=$(SPARE_HOME)/plan TXE_SPARE_PLACE_ONLY=1 TXE_SPARE_OUT=$(SPARE_PLAN_ODB) \
	  $(ORFS) FLOW_VARIANT=spare_plan TXE_FLOW=$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/spare_edit.tcl RUN_LOG_NAME_STEM=5_0_spare_plan
	cat $(SPARE_HOME)/plan/groups.txt
	TXE_ODB=$(SPARE_PLAN_ODB) TXE_BOXES=$(SPARE_HOME)/plan/picture_boxes.txt $(OPENROAD_CHECK) flow/picture.tcl
	$(MAKE) spare-map SPARE_MAP=$(SPARE_HOME)/plan/spare_map.csv SPARE_CHECK_DB=$(SPARE_PLAN_ODB)
	TXE_BOXES=$(SPARE_HOME)/plan/picture_boxes.txt TXE_SPARE_MAP=$(SPARE_HOME)/plan/spare_map.csv TXE_PNG=runs/spare-plan.png \
	  klayout -b -r eco/spare_picture.py

# The stage writes the routed database of the flow variant 'spare', which
# the final stage fills, reports and streams to GDS
spare: $(SPARE_RESULTS)/5_route.odb

$(SPARE_RESULTS)/5_route.odb: $(SPARE_START) eco/spare_edit.tcl eco/spare_groups.py eco/flow.sdc $(ECO1_FLOW)/.linked
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_HOME)/$(SPARE_VARIANT)
	$(SPARE_ENV) TXE_SPARE_OUT=$(SPARE_RESULTS)/5_1_spare.odb TXE_SPARE_OUT_SPEF=$(SPARE_RESULTS)/5_1_spare.spef \
	  $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/spare_edit.tcl RUN_LOG_NAME_STEM=5_1_spare
	test -f $(SPARE_RESULTS)/5_1_spare.odb
	cp $(SPARE_START_SDC) $(SPARE_RESULTS)/5_route.sdc
	cp $(SPARE_RESULTS)/5_1_spare.odb $@

spare-final: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/5_route.odb
	$(SPARE_ORFS) do-finish
	$(SPARE_ORFS) do-gds
	test -f $(SPARE_RESULTS)/6_final.odb
	test -f $@

# Repeat of the stage in the variant spare_repeat from the same start: every
# database it writes must have the same md5 as the first run's
SPARE_REPEAT_REPORT := $(SPARE_HOME)/repeat.txt
SPARE_STAGE_DBS := 5_1_spare 5_route 6_final

.PHONY: spare-repeat spare-sims spare-checks spare-upf-flat spare-views spare-picture

spare-repeat: $(SPARE_RESULTS)/6_final.gds
	$(MAKE) spare-final SPARE_VARIANT=spare_repeat
	bash eco/compare_runs.sh $(SPARE_RESULTS) $(WORK_HOME)/results/asap7/txe/spare_repeat \
	  "$(SPARE_STAGE_DBS)" > $(SPARE_REPEAT_REPORT); \
	  status=$$?; cat $(SPARE_REPEAT_REPORT); exit $$status

# Netlist simulations of release 1.3: reset and scan flush on release 1.2's
# chains, which the stage leaves as they are, and the patched power-state
# testbench
SPARE_SIM_DB := $(SPARE_RESULTS)/6_final.odb

spare-sims: $(ECO1_SRC)/.patched
	@status=0; \
	$(MAKE) sim-xreset sim-scan SIM_DB=$(SPARE_SIM_DB) SIM_CHAINS=$(WORK_HOME)/reports/asap7/txe/eco1/scan_chains.txt || status=1; \
	$(MAKE) eco1-sim-power-patched SIM_DB=$(SPARE_SIM_DB) || status=1; \
	exit $$status

# Own checks on release 1.3, the spare check with its planted faults among
# them. The hierarchical power intent describes the RTL, which has no
# spares, so the UPF check reads the flat power intent of the database
# instead.
SPARE_UPF_FLAT := build/upf_flat/release-1.3/txe_flat.upf

spare-checks:
	@status=0; \
	$(MAKE) -k check-utilisation check-domains check-slvt check-floorplan check-bumps check-clocks \
	  CHECK_DB=$(SPARE_SIM_DB) CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb || status=1; \
	$(MAKE) check-spares SPARE_CHECK_DB=$(SPARE_SIM_DB) || status=1; \
	$(MAKE) check-spares-fault SPARE_CHECK_DB=$(SPARE_SIM_DB) || status=1; \
	$(MAKE) spare-upf-flat || status=1; \
	exit $$status

spare-upf-flat:
	$(MAKE) check-upf-flat check-upf-flat-fault UPF_FLAT_DB=$(SPARE_SIM_DB) UPF_FLAT_OUT=$(SPARE_UPF_FLAT) \
	  UPF_FLAT_WORK=build/upf_flat/faults-1.3

# Hand-off views of release 1.3, with the spare map and the flat power
# intent. The abstract must be the same file as release 1.2's, whose
# netlist and abstract are built first if they are absent.
SPARE_VIEWS := build/views-spare
SPARE_VIEWS_START := build/views-eco1

spare-views:
	TXE_VIEW_EXTRA_SDC=eco/dac_test.sdc TXE_VIEW_EXTRA_MODES="func txoff" \
	  $(MAKE) views VIEWS=$(SPARE_VIEWS) VIEWS_DB=$(SPARE_SIM_DB) VIEWS_GDS=$(SPARE_RESULTS)/6_final.gds
	$(MAKE) $(SPARE_VIEWS_START)/txe.lef VIEWS=$(SPARE_VIEWS_START) VIEWS_DB=$(SPARE_START)
	cmp $(SPARE_VIEWS_START)/txe.lef $(SPARE_VIEWS)/txe.lef
	@echo "spare-views: the abstracts of release 1.2 and release 1.3 are the same file"
	$(MAKE) spare-map SPARE_MAP=$(SPARE_VIEWS)/spare_map.csv SPARE_CHECK_DB=$(SPARE_SIM_DB)
	cp $(SPARE_UPF_FLAT) $(SPARE_VIEWS)/txe_flat.upf

# Picture of release 1.3's final database with the spare groups marked
spare-picture:
	TXE_ODB=$(SPARE_SIM_DB) TXE_BOXES=$(SPARE_HOME)/picture_boxes.txt $(OPENROAD_CHECK) flow/picture.tcl
	$(MAKE) spare-map SPARE_MAP=$(SPARE_HOME)/picture_map.csv SPARE_CHECK_DB=$(SPARE_SIM_DB)
	TXE_BOXES=$(SPARE_HOME)/picture_boxes.txt TXE_SPARE_MAP=$(SPARE_HOME)/picture_map.csv TXE_PNG=runs/spare-final.png \
	  klayout -b -r eco/spare_picture.py
	test -s runs/spare-final.png

include eco/spare_checks.mk

# Release 1.3: release 1.1 and ECO 1 built where absent, with address-space
# randomisation off, under which release 1.1's ECO stage repeats; then the spare
# stage, its sign-off run (recording runs/signoff.csv), the netlist
# simulations, the own checks with the flat power intent, the views and the
# picture, and last the sign-off runs of the two databases that the chain
# built. Each part runs even when one before it fails; the target fails if
# any did.
RELEASE_13_TIMES := $(CURDIR)/build/release_1.3_time.txt

.PHONY: release-1.3 stage-times-1.3

release-1.3:
	@status=0; \
	: > $(RELEASE_13_TIMES); \
	for part in "chain:setarch $$(uname -m) -R $(MAKE) eco1-final" \
	    "spare:$(MAKE) spare-final" \
	    "signoff_spare:signoff run signoff/txe-spare.toml -j $(NUM_CORES) --record" \
	    "sims_spare:$(MAKE) spare-sims" \
	    "checks_spare:$(MAKE) -k spare-checks" \
	    "views_spare:$(MAKE) spare-views" \
	    "picture_spare:$(MAKE) spare-picture" \
	    "signoff_1.1:signoff run signoff/txe.toml -j $(NUM_CORES)" \
	    "signoff_eco1:signoff run signoff/txe-eco1.toml -j $(NUM_CORES)"; do \
	  name=$${part%%:*}; \
	  start=$$(date +%s); \
	  sh -c "$${part#*:}" || { status=1; echo "release-1.3: $$name failed"; }; \
	  echo "$$name $$(( $$(date +%s) - start ))" >> $(RELEASE_13_TIMES); \
	done; \
	$(MAKE) stage-times-1.3 || status=1; \
	exit $$status

stage-times-1.3:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(WORK_HOME)/logs/asap7/txe/base \
	  $(WORK_HOME)/logs/asap7/txe/eco $(WORK_HOME)/logs/asap7/txe/eco1 $(WORK_HOME)/logs/asap7/txe/spare > $(STAGE_TIMES)
	cat $(RELEASE_13_TIMES) >> $(STAGE_TIMES)
	cat $(STAGE_TIMES)
