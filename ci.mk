# Continuous integration: function checks, the flow through placement, early sign-off, own checks

SIGNOFF_RUN = signoff run signoff/txe.toml -j $(NUM_CORES)

.PHONY: ci ci-function ci-early

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early:
	$(SIGNOFF_RUN) --early $(RESULTS)/3_place.odb

ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout: the flow to GDS with its ECO stage,
# then the command (recording runs/signoff.csv), the netlist simulations,
# the own checks with the spare check and the flat power intent, the
# hand-off views and the layout picture, each part timed. Each part runs
# even when one before it fails, and its output goes to build/signoff_parts/.
# The last lines give the verdict: FAIL (exit 1) if any part failed; OPEN if
# all passed and some measured only misses that tb/pending lists, each
# printed again with its figure; PASS if nothing is open.
STAGE_TIMES := $(CURDIR)/build/stage_times.txt
SIGNOFF_TIMES := $(CURDIR)/build/signoff_time.txt
SIGNOFF_PARTS := $(CURDIR)/build/signoff_parts

.PHONY: signoff stage-times

signoff: final
	@status=0; \
	failed=""; \
	rm -rf $(SIGNOFF_PARTS); \
	mkdir -p $(SIGNOFF_PARTS); \
	: > $(SIGNOFF_TIMES); \
	for part in "signoff_run:signoff run signoff/txe.toml -j $(NUM_CORES) --record" \
	    "power_goals:$(MAKE) check-power-goals check-power-goals-fault" \
	    "gate_checks:$(MAKE) gate-checks gate-checks-faults" \
	    "sims:$(MAKE) sims" \
	    "checks:$(MAKE) -k checks check-clocks-fault" \
	    "spares:$(MAKE) -k check-spares check-spares-fault" \
	    "upf_flat:$(MAKE) -k check-upf-flat check-upf-flat-fault" \
	    "views:$(MAKE) views-release" \
	    "picture:$(MAKE) picture-final"; do \
	  name=$${part%%:*}; \
	  start=$$(date +%s); \
	  { sh -c "$${part#*:}" 2>&1; echo $$? > $(SIGNOFF_PARTS)/$$name.rc; } | tee $(SIGNOFF_PARTS)/$$name.log; \
	  if [ "$$(cat $(SIGNOFF_PARTS)/$$name.rc)" != 0 ]; then \
	    status=1; failed="$$failed $$name"; echo "signoff: $$name failed"; \
	  fi; \
	  echo "$$name $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES); \
	done; \
	$(MAKE) stage-times || { status=1; failed="$$failed stage_times"; }; \
	grep -h "listed miss:" $(SIGNOFF_PARTS)/*.log | sed 's/^ *//' | sort -u > $(SIGNOFF_PARTS)/listed_misses.txt; \
	grep -h "^SIGNOFF OPEN" $(SIGNOFF_PARTS)/signoff_run.log >> $(SIGNOFF_PARTS)/listed_misses.txt; \
	open=$$(wc -l < $(SIGNOFF_PARTS)/listed_misses.txt); \
	if [ $$open -gt 0 ]; then \
	  echo "signoff: open items that tb/pending lists, as measured in this run:"; \
	  sed 's/^/  /' $(SIGNOFF_PARTS)/listed_misses.txt; \
	fi; \
	if [ $$status != 0 ]; then \
	  echo "signoff: FAIL:$$failed"; \
	elif [ $$open -gt 0 ]; then \
	  echo "signoff: OPEN: every part passed but for the $$open listed misses above"; \
	else \
	  echo "signoff: PASS: every part passed, nothing open"; \
	fi; \
	exit $$status

stage-times:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(WORK_HOME)/logs/asap7/txe/base $(WORK_HOME)/logs/asap7/txe/eco > $(STAGE_TIMES)
	cat $(SIGNOFF_TIMES) >> $(STAGE_TIMES)
	cat $(STAGE_TIMES)
