# Spare cells: their own check, its planted faults, the spare map and the CI run

SPARE_CHECK_DB ?= $(SPARE_RESULTS)/6_final.odb
SPARE_NONE_DB ?= $(SPARE_START)
SPARE_FAULT_HOME ?= $(SPARE_HOME)/faults
SPARE_MAP ?= $(SPARE_HOME)/spare_map.csv
SPARE_CHECK_THREADS ?= 2
SPARE_CHECK = $(OPENROAD_CHECK) -threads $(SPARE_CHECK_THREADS)

# Each planted fault with the check that must catch it
SPARE_FAULTS = spare_functional_input:check_spares spare_outside_region:check_spares \
	spare_group_removed:check_spares spare_clocked_flop:check_floorplan

.PHONY: check-spares check-spares-fault spare-map spare-ci

check-spares:
	TXE_ODB=$(SPARE_CHECK_DB) $(SPARE_CHECK) scripts/check_spares.tcl

# Each fault script writes a faulty copy of the database, and its check must
# fail there for the script's "Expected:" reason. The spare check must also
# fail on a database without spares.
check-spares-fault:
	@test -f $(SPARE_CHECK_DB) || { echo "check-spares-fault: no database $(SPARE_CHECK_DB)"; exit 1; }
	@mkdir -p $(SPARE_FAULT_HOME)
	@status=0; \
	for entry in $(SPARE_FAULTS); do \
	  name=$${entry%%:*}; \
	  check=$${entry#*:}; \
	  script=tests/faults/$$name.tcl; \
	  copy=$(SPARE_FAULT_HOME)/$$name.odb; \
	  expected=$$(sed -n 's/^# Expected: //p' $$script); \
	  rm -f $$copy; \
	  if ! TXE_ODB=$(SPARE_CHECK_DB) TXE_FAULT_ODB=$$copy $(SPARE_CHECK) $$script > $(SPARE_FAULT_HOME)/$$name.plant.log 2>&1 \
	      || [ ! -f $$copy ]; then \
	    echo "$$name: the fault was not planted; log $(SPARE_FAULT_HOME)/$$name.plant.log"; status=1; continue; \
	  fi; \
	  TXE_ODB=$$copy $(SPARE_CHECK) scripts/$$check.tcl > $(SPARE_FAULT_HOME)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ -n "$$expected" ] && grep -q "^$$check: FAIL" $(SPARE_FAULT_HOME)/$$name.log \
	      && grep -qF "$$expected" $(SPARE_FAULT_HOME)/$$name.log; then \
	    echo "$$name: $$check fails as it should (exit $$code): $$(grep -F -m1 "$$expected" $(SPARE_FAULT_HOME)/$$name.log | sed 's/^ *//')"; \
	  else \
	    echo "$$name: NOT caught by $$check (exit $$code, expected '$$expected'); log $(SPARE_FAULT_HOME)/$$name.log"; \
	    tail -20 $(SPARE_FAULT_HOME)/$$name.log; status=1; \
	  fi; \
	done; \
	TXE_ODB=$(SPARE_NONE_DB) $(SPARE_CHECK) scripts/check_spares.tcl > $(SPARE_FAULT_HOME)/no_spares.log 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && grep -q "^check_spares: FAIL" $(SPARE_FAULT_HOME)/no_spares.log \
	    && grep -qF "no spare cells in the database" $(SPARE_FAULT_HOME)/no_spares.log; then \
	  echo "no_spares: check_spares fails as it should on $(notdir $(SPARE_NONE_DB)) (exit $$code)"; \
	else \
	  echo "no_spares: NOT caught on $(SPARE_NONE_DB) (exit $$code); log $(SPARE_FAULT_HOME)/no_spares.log"; \
	  tail -20 $(SPARE_FAULT_HOME)/no_spares.log; status=1; \
	fi; \
	exit $$status

spare-map:
	TXE_ODB=$(SPARE_CHECK_DB) TXE_SPARE_MAP=$(abspath $(SPARE_MAP)) $(SPARE_CHECK) scripts/views/spare_map.tcl

# CI has no routed database, so the stage places and ties the spares on the
# flow's placed database and stops before routing. The check must pass on
# the result and fail on each planted fault, and on the placed database.
SPARE_CI_START ?= $(RESULTS)/3_place.odb
SPARE_CI_HOME = $(SPARE_HOME)/ci
SPARE_CI_DB = $(SPARE_CI_HOME)/placed.odb

spare-ci: $(ECO1_FLOW)/.linked
	mkdir -p $(SPARE_CI_HOME)
	rm -f $(SPARE_CI_DB)
	$(SPARE_ENV) TXE_SPARE_IN=$(SPARE_CI_START) TXE_SPARE_HOME=$(SPARE_CI_HOME) TXE_SPARE_PLACE_ONLY=1 TXE_SPARE_OUT=$(SPARE_CI_DB) \
	  $(ORFS) FLOW_VARIANT=spare_ci TXE_FLOW=$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/spare_edit.tcl RUN_LOG_NAME_STEM=5_0_spare_ci
	test -f $(SPARE_CI_DB)
	@status=0; \
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_DB=$(SPARE_CI_DB) || status=1; \
	$(MAKE) --no-print-directory check-spares-fault SPARE_CHECK_DB=$(SPARE_CI_DB) SPARE_NONE_DB=$(SPARE_CI_START) \
	  SPARE_FAULT_HOME=$(SPARE_CI_HOME)/faults || status=1; \
	exit $$status
