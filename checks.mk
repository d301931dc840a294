# Own checks on one stage's database: the latest of final, routed, clock tree
# and placed, unless CHECK_DB names another (CHECK_SPEF: parasitics for the
# clock check, the final extraction by default). The utilisation check
# holds the starting utilisation, so it reads the floorplan database of the
# same run.

OPENROAD_CHECK = openroad -no_init -exit
CHECK_THREADS ?= 2
CHECK_DB ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb) $(RESULTS)/3_place.odb)
CHECK_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(CHECK_DB))),$(wildcard $(dir $(CHECK_DB))6_final.spef))
CHECK_HOME := $(CURDIR)/build/checks
CHECK_FLOORPLAN_DB ?= $(firstword $(wildcard $(dir $(CHECK_DB))2_1_floorplan.odb) $(RESULTS)/2_1_floorplan.odb)

# The clock check reads the corners' Liberty files from the flow's settings
CHECK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CHECK_HOME)/flow \
	NUM_CORES=$(CHECK_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: check-shift-write check-shift-write-fault checks checks-placed check-utilisation check-domains check-slvt check-floorplan check-clocks check-clocks-fault check-bumps

checks: check-utilisation check-domains check-slvt check-floorplan check-bumps check-clocks check-upf

# Those that hold a placed database, before the clock tree
checks-placed: check-utilisation check-domains check-slvt check-floorplan check-bumps check-upf

check-utilisation:
	TXE_ODB=$(CHECK_FLOORPLAN_DB) $(OPENROAD_CHECK) -threads $(CHECK_THREADS) scripts/check_utilisation.tcl

check-domains:
	TXE_ODB=$(CHECK_DB) $(OPENROAD_CHECK) -threads $(CHECK_THREADS) scripts/check_domains.tcl

check-slvt:
	TXE_ODB=$(CHECK_DB) $(OPENROAD_CHECK) -threads $(CHECK_THREADS) scripts/check_slvt.tcl

check-floorplan:
	TXE_ODB=$(CHECK_DB) $(OPENROAD_CHECK) -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

check-bumps:
	TXE_ODB=$(CHECK_DB) $(OPENROAD_CHECK) -threads 1 -python scripts/check_bumps.py

# Each corner in a session of its own; both run before the verdict. A miss
# that tb/pending lists (own:check_clocks:CORNER:CLOCK:ITEM) is printed with
# its figure as a listed miss and leaves the verdict OPEN; any other miss,
# or a row under which nothing fails, fails the check.
CLOCKS_PENDING ?= $(CURDIR)/tb/pending

check-clocks:
	@status=0; \
	for corner in slow fast; do \
	  TXE_ODB=$(abspath $(CHECK_DB)) TXE_SPEF=$(abspath $(CHECK_SPEF)) TXE_CORNER=$$corner TXE_PENDING=$(CLOCKS_PENDING) \
	    $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_$$corner \
	    || status=1; \
	done; \
	exit $$status

# The clock check at SS on bad lists of open items, each of which must fail
# it for its own reason: tb/pending with a row under which nothing fails
# (tests/faults/pending_clocks_met.txt), with a row that can't be read
# (tests/faults/pending_clocks_unread.txt), and without its own:check_clocks
# rows, so that the misses they list stand unlisted (run only while it
# lists a miss at SS)
CLOCKS_FAULT_HOME := $(CHECK_HOME)/clocks_fault

check-clocks-fault:
	@status=0; \
	rm -rf $(CLOCKS_FAULT_HOME); mkdir -p $(CLOCKS_FAULT_HOME); \
	cat tb/pending tests/faults/pending_clocks_met.txt > $(CLOCKS_FAULT_HOME)/met.txt; \
	cat tb/pending tests/faults/pending_clocks_unread.txt > $(CLOCKS_FAULT_HOME)/unread.txt; \
	cases="met unread"; \
	if grep -q '^own:check_clocks:slow:' tb/pending; then \
	  grep -v '^own:check_clocks:' tb/pending > $(CLOCKS_FAULT_HOME)/unlisted.txt || true; \
	  cases="$$cases unlisted"; \
	else \
	  echo "check-clocks-fault: unlisted: not run, since tb/pending lists no clock miss at SS"; \
	fi; \
	for case in $$cases; do \
	  case $$case in \
	    met) expected="is listed as open, but nothing fails under it";; \
	    unread) expected="^check_clocks: cannot run: unreadable row";; \
	    unlisted) expected="^  clk_core: ";; \
	  esac; \
	  if TXE_ODB=$(abspath $(CHECK_DB)) TXE_SPEF=$(abspath $(CHECK_SPEF)) TXE_CORNER=slow TXE_PENDING=$(CLOCKS_FAULT_HOME)/$$case.txt \
	      $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_fault_$$case \
	      > $(CLOCKS_FAULT_HOME)/$$case.log 2>&1; then \
	    tail -n 20 $(CLOCKS_FAULT_HOME)/$$case.log; \
	    echo "check-clocks-fault: $$case: the clock check passes, but must fail"; status=1; \
	  elif grep -q "$$expected" $(CLOCKS_FAULT_HOME)/$$case.log; then \
	    grep "$$expected" $(CLOCKS_FAULT_HOME)/$$case.log | head -n 3; \
	    echo "check-clocks-fault: $$case: the clock check fails, as it must"; \
	  else \
	    tail -n 20 $(CLOCKS_FAULT_HOME)/$$case.log; \
	    echo "check-clocks-fault: $$case: the clock check failed, but not for this case's reason"; status=1; \
	  fi; \
	done; \
	exit $$status

# Proofs behind the multicycle paths to the banks' write data, and the same
# proofs on RTL with each planted fault, where the proof of that name must fail
SHIFT_WRITE_FAULTS = shift_write staging_before

check-shift-write:
	bash scripts/prove_shift_write.sh

check-shift-write-fault:
	@status=0; \
	for fault in $(SHIFT_WRITE_FAULTS); do \
	  copy=$(CHECK_HOME)/shift_write/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl; \
	  (cd $$copy && patch -s -p1 < $(CURDIR)/tests/faults/$$fault.patch) || exit 1; \
	  RTL_DIR=$$copy/rtl bash scripts/prove_shift_write.sh > $$copy/proof.txt; \
	  if grep -q "^$$fault: FAIL" $$copy/proof.txt; then \
	    echo "$$fault: its proof fails on the planted fault, as it must"; \
	  else \
	    cat $$copy/proof.txt; echo "$$fault: its proof does not fail on the planted fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# Release 2.0's power goals that sign-off has no figure for, on a sign-off
# run's folder; the fault copy sets one frame buffer's row to 0.1 mW, which
# must fail
POWER_GOALS_RUN ?= build/signoff/txe
POWER_GOALS_FAULT := $(CHECK_HOME)/power_goals_fault

.PHONY: check-power-goals check-power-goals-fault

check-power-goals:
	python3 scripts/check_power_goals.py $(POWER_GOALS_RUN) signoff/txe.toml

check-power-goals-fault:
	@test -f $(POWER_GOALS_RUN)/power/instances.tsv || { echo "check-power-goals-fault: no $(POWER_GOALS_RUN)/power/instances.tsv"; exit 1; }
	rm -rf $(POWER_GOALS_FAULT) && mkdir -p $(POWER_GOALS_FAULT)/power
	cp $(POWER_GOALS_RUN)/report.json $(POWER_GOALS_FAULT)/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "fakeregfile_128x64" && !done { $$3 = 0; $$4 = 0; $$5 = 0; $$6 = 0.0001; done = 1 } { print }' \
	  $(POWER_GOALS_RUN)/power/instances.tsv > $(POWER_GOALS_FAULT)/power/instances.tsv
	@if python3 scripts/check_power_goals.py $(POWER_GOALS_FAULT) signoff/txe.toml > $(POWER_GOALS_FAULT)/check.log 2>&1; then \
	  cat $(POWER_GOALS_FAULT)/check.log; echo "check-power-goals-fault: NOT caught"; exit 1; \
	elif grep -q "^  frame buffer .* under" $(POWER_GOALS_FAULT)/check.log; then \
	  echo "check-power-goals-fault: fails as it should: $$(grep -m1 '^  frame buffer' $(POWER_GOALS_FAULT)/check.log | sed 's/^ *//')"; \
	else \
	  cat $(POWER_GOALS_FAULT)/check.log; echo "check-power-goals-fault: failed for another reason"; exit 1; \
	fi
