# txe: build targets

FLOW_HOME ?= /opt/orfs/flow
# Threads of the flow: its results repeat only at the same count, and every
# release and head's layout were built with 14
NUM_CORES ?= 14
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/txe/base

# The platform resets DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts grt route final eco clean-flow

# Synthesis, then the scan flip-flop swap on its database
synth:
	$(ORFS) synth
	TXE_FLOW=$(CURDIR)/flow TXE_RESULTS=$(RESULTS) TXE_SDC=$(CURDIR)/constraints/flow.sdc TXE_ROOT=$(CURDIR) \
	  openroad -no_init -exit flow/scan_swap.tcl

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Clock tree with setup and hold repair in func, then hold repair in shift
cts: place
	$(ORFS) cts
	$(MAKE) $(RESULTS)/4_2_shift_hold.odb

$(RESULTS)/4_2_shift_hold.odb: $(RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/flow_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $@

# Repair on global-route parasitics, then global routing afresh, to judge
# congestion and timing before detailed routing
$(RESULTS)/4_3_route_repair.odb: $(RESULTS)/4_2_shift_hold.odb flow/route_repair.tcl flow/clamps.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=4_3_route_repair
	test -f $@

grt: cts
	$(MAKE) $(RESULTS)/4_4_spares.odb
	$(ORFS) grt

route: grt
	$(ORFS) route

# ECO stage on the routed database (flow/eco.tcl): the parasitics of the
# routed database, a round under the shift constraints that first tunes the
# clock taps, then two under the functional constraints, each routing only
# the nets that it touched (the second repairs on the wires that the first
# routed: run iso4's first functional round ended at -9.0 ps at SS on a
# gate enable once its new wires were routed); then the shift constraints
# once more on the
# routed result of both (the first round timed the tuned clock nets without
# their wires), which routes only if it finds something to repair; then
# the last hold paths mended by threshold-voltage swaps, without routing
# (flow/hold_swap.tcl). The result is the routed database of the flow
# variant 'eco', which the final stage fills, reports and streams to GDS.
# A round with nothing to repair writes its input unchanged; each writes
# its counts and step times to reports/.../eco_TAG.txt.
ECO_RESULTS := $(WORK_HOME)/results/asap7/txe/eco
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
# ECO_REPAIR=0 reports the routed timing of both rounds and repairs nothing
ECO_REPAIR ?= 1
# ECO_CLOCK=1: the first round tunes the clock taps on the routed
# parasitics before it repairs (flow/clock_tune.tcl)
ECO_CLOCK ?= 1

eco: route
	$(MAKE) $(ECO_RESULTS)/5_route.odb

# A round whose detailed routing stops on a pin without an access point
# (DRT-1231) lists the nets there and is run again in a fresh session, which
# frees them too; at most three attempts a round.
ECO_ROUND = rm -f $(RESULTS)/$(2).odb $(RESULTS)/$(2)_free.txt; \
	for attempt in 1 2 3; do \
	  TXE_ECO_IN=$(RESULTS)/$(1).odb TXE_ECO_SPEF=$(RESULTS)/$(1).spef \
	    TXE_ECO_OUT=$(RESULTS)/$(2).odb TXE_ECO_OUT_SPEF=$(RESULTS)/$(2).spef \
	    TXE_ECO_FREE=$(RESULTS)/$(2)_free.txt \
	    TXE_ECO_SDC=$(CURDIR)/constraints/$(3) TXE_ECO_TAG=$(4) TXE_ECO_REPAIR=$(ECO_REPAIR) \
	    TXE_ECO_CLOCK=$(5) $(ECO_RUN) RUN_LOG_NAME_STEM=$(2)_$$attempt && break; \
	done; \
	test -f $(RESULTS)/$(2).odb

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb flow/eco.tcl flow/slew_repeaters.tcl flow/hold_swap.tcl \
  flow/clock_tune.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/clock_split.tcl \
  flow/clock_trunk.tcl flow/plan.tcl flow/clamps.tcl \
  constraints/flow.sdc constraints/flow_shift.sdc constraints/shift.sdc
	TXE_ECO_IN=$(RESULTS)/5_route.odb TXE_ECO_OUT_SPEF=$(RESULTS)/5_route.spef \
	  TXE_ECO_SDC=$(CURDIR)/constraints/flow.sdc TXE_ECO_TAG=route \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract
	test -f $(RESULTS)/5_route.spef
	$(call ECO_ROUND,5_route,5_5_eco_shift,flow_shift.sdc,eco_shift,$(ECO_CLOCK))
	$(call ECO_ROUND,5_5_eco_shift,5_6_eco_func,flow.sdc,eco_func,0)
	$(call ECO_ROUND,5_6_eco_func,5_6_eco_func2,flow.sdc,eco_func2,0)
	$(call ECO_ROUND,5_6_eco_func2,5_6_eco_shift_check,flow_shift.sdc,eco_shift_check,0)
	TXE_SWAP_IN=$(RESULTS)/5_6_eco_shift_check.odb TXE_SWAP_SPEF=$(RESULTS)/5_6_eco_shift_check.spef \
	  TXE_SWAP_OUT=$(RESULTS)/5_7_hold_swap.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_swap.tcl RUN_LOG_NAME_STEM=5_7_hold_swap
	test -f $(RESULTS)/5_7_hold_swap.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_7_hold_swap.odb $@

# Fill, final report and GDS of the ECO result
FINAL_RESULTS := $(ECO_RESULTS)

final: eco
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds
	test -f $(FINAL_RESULTS)/6_final.odb
	test -f $(FINAL_RESULTS)/6_final.gds

clean-flow:
	rm -rf $(WORK_HOME)

# Layout picture of one stage's database, by supply domain
PICTURE_DB ?= 3_place.odb
PICTURE_PNG ?= runs/place.png

.PHONY: picture picture-routed picture-final

# The final database's picture, cells coloured by the rail on their power pin
FINAL_PNG ?= runs/final.png
picture-final:
	$(MAKE) picture RESULTS=$(FINAL_RESULTS) PICTURE_DB=6_final.odb PICTURE_PNG=$(FINAL_PNG)
	test -s $(FINAL_PNG)

# Routed picture of the final GDS
ROUTED_PNG ?= runs/route.png
picture-routed:
	TXE_GDS=$(FINAL_RESULTS)/6_final.gds \
	  TXE_PNG=$(ROUTED_PNG) klayout -b -r flow/picture_gds.py
	test -s $(ROUTED_PNG)

picture:
	TXE_ODB=$(RESULTS)/$(PICTURE_DB) TXE_BOXES=$(WORK_HOME)/picture_boxes.txt $(OPENROAD_CHECK) flow/picture.tcl
	TXE_BOXES=$(WORK_HOME)/picture_boxes.txt TXE_PNG=$(PICTURE_PNG) klayout -b -r flow/picture.py

# Report of the clk_core tree by tap (no check): CLOCK_TAPS_SPEF= empty for
# placement estimates
CLOCK_TAPS_DB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_TAPS_SPEF ?= $(FINAL_RESULTS)/6_final.spef
CLOCK_TAPS_CORNER ?= slow
.PHONY: clock-taps
clock-taps:
	TXE_ODB=$(abspath $(CLOCK_TAPS_DB)) TXE_SPEF=$(if $(CLOCK_TAPS_SPEF),$(abspath $(CLOCK_TAPS_SPEF))) TXE_CORNER=$(CLOCK_TAPS_CORNER) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath build/clock_taps) NUM_CORES=2 LOG_DIR=$(abspath build/clock_taps/logs) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/clock_taps.tcl RUN_LOG_NAME_STEM=clock_taps_$(CLOCK_TAPS_CORNER)

# Own checks
include checks.mk
include spares.mk
include upf.mk
include upf_flat.mk

# Continuous integration and the release run
include ci.mk
include sims.mk
include gate_checks.mk
include power.mk
include views.mk
