# Clock gate checks: every run of the bench on RTL with tb/txe_gate_checks.sv bound, every
# checker of that file seen once, and each gate group's planted enable fault caught by its checks

GATE_CHECK_HOME ?= $(CURDIR)/build/gate_checks
GATE_CHECK_THREADS ?= 4
GATE_CHECK_FILE := tb/txe_gate_checks.sv
GATE_CHECK_CELLS := $(GATE_CHECK_HOME)/cells/asap7_cells.v
GATE_FAULTS := $(patsubst tests/faults/gate_%.patch,%,$(wildcard tests/faults/gate_*.patch))

GATE_WORKLOAD = $(shell python3 -c "import json; print([p for p in json.load(open('design.json'))['bench']['plusargs'] if 'test=workload' in p][0])")
GATE_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Each fault runs the workload unless a run that reaches its registers is named here
GATE_FAULT_RUN_staging_word := +test=bist +gen_preload
GATE_FAULT_RUN_bank_bist := +test=bist +gen_preload
GATE_FAULT_RUN_framer_block := +test=drain +gen_preload

# The bench as the sign-off command builds it: macro models, the design, then the bench files
# of design.json, with the bound checks added if design.json does not list them. $(1) is the
# RTL folder, $(2) the work folder.
GATE_BENCH_BUILD = mkdir -p $(2) && \
	models=$$(python3 -c "import tomllib; print(' '.join(m for macro in tomllib.load(open('signoff/txe.toml', 'rb'))['macro'] for m in macro['model']))") && \
	design=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed 's|rtl/|$(1)/|g') && \
	bench=$$(python3 -c "import json; files = json.load(open('design.json'))['bench']['files']; print(' '.join(files + ['$(GATE_CHECK_FILE)'] * ('$(GATE_CHECK_FILE)' not in files)))") && \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module txe_tb --Mdir $(2)/obj -o bench -j $(GATE_CHECK_THREADS) --output-split 5000 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(GATE_CHECK_CELLS) $$models $$design $$bench > $(2)/build.log 2>&1 \
	  || { grep "%Error" $(2)/build.log | head -n 10; echo "GATE CHECK FAIL the bench does not build; see $(2)/build.log"; exit 1; }

# One run from the project's root, as the sign-off command runs it: $(1) the work folder,
# $(2) the plusargs, $(3) the log. A run passes when its last BENCH line is BENCH PASS, with
# no BENCH FAIL, $error or failed assertion.
GATE_BENCH_RUN = prlimit --stack=1000000000 timeout 600 $(1)/obj/bench +verilator+seed+1 $(2) +period_ns=$(GATE_PERIOD) \
	> $(3) 2>&1
GATE_BENCH_PASSED = [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' $(1)

.PHONY: gate-checks gate-checks-faults

$(GATE_CHECK_CELLS): scripts/sim/cell_models.py
	python3 scripts/sim/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Every run of the bench with the checks bound, then the checkers that the workload run reported
gate-checks: $(GATE_CHECK_CELLS)
	@rm -rf $(GATE_CHECK_HOME)/rtl
	@$(call GATE_BENCH_BUILD,rtl,$(GATE_CHECK_HOME)/rtl)
	@work=$(GATE_CHECK_HOME)/rtl; status=0; number=0; \
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $$work/runs.txt; \
	while IFS= read -r plusargs; do \
	  number=$$((number + 1)); \
	  $(call GATE_BENCH_RUN,$$work,$$plusargs,$$work/run_$$number.log); code=$$?; \
	  if [ "$$plusargs" = "$(GATE_WORKLOAD)" ]; then cp $$work/run_$$number.log $$work/workload.log; fi; \
	  if [ $$code -eq 0 ] && $(call GATE_BENCH_PASSED,$$work/run_$$number.log); then \
	    echo "gate checks: $$plusargs passes"; \
	  else \
	    grep -m 3 -E '%Error|BENCH FAIL' $$work/run_$$number.log; \
	    echo "GATE CHECK FAIL $$plusargs (exit $$code); see $$work/run_$$number.log"; status=1; \
	  fi; \
	done < $$work/runs.txt; \
	exit $$status
	@$(call GATE_BOUND_COUNT,$(GATE_CHECK_HOME)/rtl)

# The expected checkers are the bind lines of the file: "bind MODULE txe_gate_check
# #(.MODULE(..), .GATE(..), .REGISTER(..))". A module with several instances prints each
# checker once per instance, and every instance must print every checker of its module.
GATE_BOUND_COUNT = work=$(1); \
	[ -s $$work/workload.log ] || { echo "GATE CHECK FAIL no workload run in $$work"; exit 1; }; \
	sed -n 's/^bind \([A-Za-z0-9_]*\) txe_gate_check \#(\.MODULE("\([^"]*\)"), \.GATE("\([^"]*\)"), \.REGISTER("\([^"]*\)").*/\1 \2 \3 \4/p' \
	  $(GATE_CHECK_FILE) > $$work/binds.txt; \
	awk '$$1 != $$2 { print "GATE CHECK FAIL bind into " $$1 " names module " $$2; bad = 1 } END { exit bad }' $$work/binds.txt || exit 1; \
	awk '{ print "GATE CHECK bound " $$2 " " $$3 " " $$4 }' $$work/binds.txt | sort > $$work/expected.txt; \
	grep '^GATE CHECK bound ' $$work/workload.log | sort > $$work/bound.txt; \
	sed 's/ in [^ ]*$$//' $$work/bound.txt | sort -u > $$work/seen.txt; \
	total=$$(wc -l < $$work/expected.txt); \
	[ $$total -gt 0 ] || { echo "GATE CHECK FAIL no bind lines read from $(GATE_CHECK_FILE)"; exit 1; }; \
	[ $$(sort -u $$work/expected.txt | wc -l) -eq $$total ] || { echo "GATE CHECK FAIL a checker is bound twice:"; uniq -d $$work/expected.txt; exit 1; }; \
	missing=$$(comm -23 $$work/expected.txt $$work/seen.txt); \
	unknown=$$(comm -13 $$work/expected.txt $$work/seen.txt); \
	twice=$$(uniq -d $$work/bound.txt); \
	[ -z "$$missing" ] || { echo "$$missing" | sed 's/^GATE CHECK bound/GATE CHECK FAIL not bound:/'; exit 1; }; \
	[ -z "$$unknown" ] || { echo "$$unknown" | sed 's/^GATE CHECK bound/GATE CHECK FAIL bound but not in the file:/'; exit 1; }; \
	[ -z "$$twice" ] || { echo "$$twice" | sed 's/^GATE CHECK bound/GATE CHECK FAIL reported twice:/'; exit 1; }; \
	awk '{ path = $$NF; sub(/\.[^.]*$$/, "", path); key = $$4 " " $$5 " " $$6; count[key]++; module[key] = $$4; paths[$$4 " " path] = 1 } \
	  END { for (m in paths) { split(m, part, " "); instances[part[1]]++ } \
	        for (c in count) if (count[c] != instances[module[c]]) { print "GATE CHECK FAIL " c " reported in " count[c] " of " instances[module[c]] " instances"; bad = 1 } \
	        exit bad }' $$work/bound.txt || exit 1; \
	awk '{ path = $$NF; sub(/\.[^.]*$$/, "", path); paths[$$4 " " path] = 1; checks[$$4]++ } \
	  END { for (m in paths) { split(m, part, " "); instances[part[1]]++ } \
	        for (m in instances) printf "gate checks: %s, %d checkers in each of %d instances\n", m, checks[m] / instances[m], instances[m] }' $$work/bound.txt | sort; \
	echo "GATE CHECK PASS $$total checkers bound, each reported by every instance of its module ($$(wc -l < $$work/bound.txt) reports)"

# Each planted fault, applied to a copy of rtl/, must fail its run through a check of the gate
# that its name gives (gate_GROUP.patch: u_GROUP_clock_gate), and that must be the first error.
# The faults are built one after another, since each build takes GATE_CHECK_THREADS.
gate-checks-faults: $(GATE_CHECK_CELLS)
	@[ -n "$(GATE_FAULTS)" ] || { echo "GATE CHECK FAIL no tests/faults/gate_*.patch"; exit 1; }
	@status=0; \
	for group in $(GATE_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-fault-$$group GATE_CHECK_HOME=$(GATE_CHECK_HOME) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "GATE CHECK PASS every planted fault caught: $(GATE_FAULTS)"; fi; \
	exit $$status

gate-fault-%: $(GATE_CHECK_CELLS)
	@work=$(GATE_CHECK_HOME)/faults/$*; \
	rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl; \
	(cd $$work && patch -s -p1 < $(CURDIR)/tests/faults/gate_$*.patch) || exit 1
	@$(call GATE_BENCH_BUILD,$(GATE_CHECK_HOME)/faults/$*/rtl,$(GATE_CHECK_HOME)/faults/$*)
	@work=$(GATE_CHECK_HOME)/faults/$*; \
	$(call GATE_BENCH_RUN,$$work,$(or $(GATE_FAULT_RUN_$*),$(GATE_WORKLOAD)),$$work/run.log); \
	first=$$(grep -m 1 '%Error' $$work/run.log); \
	if $(call GATE_BENCH_PASSED,$$work/run.log); then \
	  echo "GATE CHECK FAIL gate_$*: the run passes with the fault planted; see $$work/run.log"; exit 1; \
	elif echo "$$first" | grep -q "Assertion failed.*u_$*_clock_gate"; then \
	  echo "gate_$*: $(or $(GATE_FAULT_RUN_$*),$(GATE_WORKLOAD)) fails as it must: $$first"; \
	else \
	  echo "GATE CHECK FAIL gate_$*: the first error is not a check of u_$*_clock_gate: $$first"; exit 1; \
	fi
