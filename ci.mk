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
# even when one before it fails; the target fails if any did.
STAGE_TIMES := $(CURDIR)/build/stage_times.txt
SIGNOFF_TIMES := $(CURDIR)/build/signoff_time.txt

.PHONY: signoff stage-times

signoff: final
	@status=0; \
	: > $(SIGNOFF_TIMES); \
	for part in "signoff_run:signoff run signoff/txe.toml -j $(NUM_CORES) --record" \
	    "power_goals:$(MAKE) check-power-goals check-power-goals-fault" \
	    "gate_checks:$(MAKE) gate-checks gate-checks-faults" \
	    "sims:$(MAKE) sims" \
	    "checks:$(MAKE) -k checks" \
	    "spares:$(MAKE) -k check-spares check-spares-fault" \
	    "upf_flat:$(MAKE) -k check-upf-flat check-upf-flat-fault" \
	    "views:$(MAKE) views-release" \
	    "picture:$(MAKE) picture-final"; do \
	  name=$${part%%:*}; \
	  start=$$(date +%s); \
	  sh -c "$${part#*:}" || { status=1; echo "signoff: $$name failed"; }; \
	  echo "$$name $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES); \
	done; \
	$(MAKE) stage-times || status=1; \
	exit $$status

stage-times:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(WORK_HOME)/logs/asap7/txe/base $(WORK_HOME)/logs/asap7/txe/eco > $(STAGE_TIMES)
	cat $(SIGNOFF_TIMES) >> $(STAGE_TIMES)
	cat $(STAGE_TIMES)
