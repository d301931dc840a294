# Hand-off views of the final layout; a view that fails its check is deleted

VIEWS ?= build/views
VIEWS_RESULTS := $(or $(FINAL_RESULTS),$(RESULTS))
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEW_MODES := func txoff shift
VIEW_CORNERS := slow fast

# Parasitics that the constraints and the timing models are read with: the
# extracted SPEF, or placement estimates for a trial on an unrouted database
VIEWS_PARASITICS ?= spef

# Each script runs in openroad with the flow's settings (libraries, LEFs,
# extraction rules) and two threads; its log goes to $(VIEWS)/logs.
VIEWS_ABS := $(abspath $(VIEWS))
VIEWS_RUN = TXE_VIEW_DB=$(abspath $(VIEWS_DB)) TXE_VIEW_DIR=$(VIEWS_ABS) \
	TXE_VIEW_PARASITICS=$(VIEWS_PARASITICS) TXE_VIEW_CORNERS="$(VIEW_CORNERS)" \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(VIEWS_ABS)/flow \
	NUM_CORES=2 \
	DONT_USE_CELLS="$(DONT_USE)" \
	LOG_DIR=$(VIEWS_ABS)/logs \
	run

VIEW_COMMON := scripts/views/session.tcl scripts/views/verilog.tcl
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/txe_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/txe_$(mode).sdc)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/txe_$(mode)_$(corner).lib))
VIEW_PARASITICS := $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEW_SPEFS))

.PHONY: views view-gds view-lef view-netlist view-spef view-sdc view-lib

views: view-gds view-lef view-netlist view-spef view-sdc view-lib

view-gds: $(VIEWS)/txe.gds
view-lef: $(VIEWS)/txe.lef
view-netlist: $(VIEWS)/txe.v
view-spef: $(VIEW_SPEFS)
view-sdc: $(VIEW_SDCS)
view-lib: $(VIEW_LIBS)

# Netlist: logic cells with their supply pins
$(VIEWS)/txe.v: $(VIEWS_DB) scripts/views/netlist.tcl scripts/views/check_netlist.tcl $(VIEW_COMMON)
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/netlist.tcl RUN_LOG_NAME_STEM=netlist
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/check_netlist.tcl RUN_LOG_NAME_STEM=check_netlist \
	  || { rm -f $@; exit 1; }

# Abstract, held to the netlist's ports and the database's outline and pins
$(VIEWS)/txe.lef: $(VIEWS_DB) $(VIEWS)/txe.v scripts/views/lef.tcl scripts/views/check_lef.tcl $(VIEW_COMMON)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/lef.tcl RUN_LOG_NAME_STEM=lef
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/check_lef.tcl RUN_LOG_NAME_STEM=check_lef \
	  || { rm -f $@; exit 1; }

# GDS: the flow's final stream, held to the abstract and the netlist
$(VIEWS)/txe.gds: $(VIEWS_GDS) $(VIEWS)/txe.lef $(VIEWS)/txe.v scripts/views/check_gds.py
	cp $(VIEWS_GDS) $@
	TXE_VIEW_DIR=$(VIEWS_ABS) klayout -b -r scripts/views/check_gds.py > $(VIEWS)/logs/check_gds.log 2>&1 \
	  || { cat $(VIEWS)/logs/check_gds.log; rm -f $@; exit 1; }
	cat $(VIEWS)/logs/check_gds.log

# Parasitics: one extraction (the kit has one rule set), written for each
# corner, then read onto the netlist
$(VIEW_SPEFS) &: $(VIEWS_DB) $(VIEWS)/txe.v scripts/views/spef.tcl scripts/views/check_spef.tcl $(VIEW_COMMON)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/spef.tcl RUN_LOG_NAME_STEM=spef
	for corner in $(VIEW_CORNERS); do \
	  TXE_VIEW_CORNER=$$corner $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/check_spef.tcl RUN_LOG_NAME_STEM=check_spef_$$corner \
	    || { rm -f $(VIEW_SPEFS); exit 1; }; \
	done

# Constraints by mode, standing alone, held to the project's constraints
$(VIEWS)/txe_%.sdc: constraints/%.sdc constraints/func.sdc $(VIEWS_DB) $(VIEW_PARASITICS) \
		scripts/views/sdc.tcl scripts/views/check_sdc.tcl $(VIEW_COMMON)
	TXE_VIEW_MODE=$* $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/sdc.tcl RUN_LOG_NAME_STEM=sdc_$*
	TXE_VIEW_MODE=$* $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_$* \
	  || { rm -f $@; exit 1; }

# Timing models, one mode and one corner a session
define view_lib
$(VIEWS)/txe_$(1)_$(2).lib: $(VIEWS)/txe_$(1).sdc $(VIEWS_DB) $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS)/txe_$(2).spef) \
		scripts/views/lib.tcl scripts/views/check_lib.tcl $(VIEW_COMMON)
	TXE_VIEW_MODE=$(1) TXE_VIEW_CORNER=$(2) $$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/lib.tcl RUN_LOG_NAME_STEM=lib_$(1)_$(2)
	TXE_VIEW_MODE=$(1) TXE_VIEW_CORNER=$(2) $$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/check_lib.tcl RUN_LOG_NAME_STEM=check_lib_$(1)_$(2) \
	  || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(mode),$(corner)))))

# One check alone on a folder of views, for example on a changed copy:
# make view-check VIEW_CHECK=lef VIEWS=build/views/fault-lef
VIEW_CHECK ?= netlist
VIEW_MODE ?= func
VIEW_CORNER ?= slow

.PHONY: view-check

view-check:
ifeq ($(VIEW_CHECK),gds)
	TXE_VIEW_DIR=$(VIEWS_ABS) klayout -b -r scripts/views/check_gds.py
else
	TXE_VIEW_MODE=$(VIEW_MODE) TXE_VIEW_CORNER=$(VIEW_CORNER) \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views/check_$(VIEW_CHECK).tcl RUN_LOG_NAME_STEM=check_$(VIEW_CHECK)
endif

# The release's views: every view above, the spare map and the flat power
# intent that the UPF check held to the same database
.PHONY: views-release

views-release: views
	$(MAKE) spare-map SPARE_CHECK_DB=$(VIEWS_DB) SPARE_MAP=$(VIEWS)/spare_map.csv
	$(MAKE) check-upf-flat UPF_FLAT_DB=$(VIEWS_DB) UPF_FLAT_OUT=$(VIEWS)/txe_flat.upf
