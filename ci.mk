# Continuous integration: function checks, the flow through placement, early sign-off, own checks

SIGNOFF_RUN = signoff run signoff/txe.toml -j $(NUM_CORES)

.PHONY: ci ci-function ci-early ci-eco1 ci-spare ci-eco2

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early:
	$(SIGNOFF_RUN) --early $(RESULTS)/3_place.odb

# Release 1.2's function checks on the patched copy of the RTL and testbench
ci-eco1:
	$(MAKE) eco1-src eco1-compare-fault
	signoff run signoff/txe-eco1.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff/ci-eco1

# Release 1.3's function checks, with the bank BIST testbench, and its
# mutants at seed 3, whose draw holds the bank 0 comparator mutant
ci-spare:
	$(MAKE) eco1-src
	signoff run signoff/txe-spare.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff/ci-spare
	signoff run signoff/txe-spare.toml -j $(NUM_CORES) --only mutants --seed 3 --out build/signoff/ci-spare-seed3

# Release 1.4's function checks on the patched copy of the RTL and its
# testbench
ci-eco2:
	$(MAKE) eco2-src
	signoff run signoff/txe-eco2.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff/ci-eco2

ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout: the flow to GDS with its ECO stage,
# the command (recording runs/signoff.csv), the own simulations and checks on
# the final database, and the time of every stage. Each part runs even when
# one before it fails, and every own check runs even when one fails (make
# -k); the target fails if any did.
STAGE_TIMES := $(CURDIR)/build/stage_times.txt

.PHONY: signoff release-1.1 release-1.2 stage-times stage-times-1.2

# make signoff builds release 1.4: release 1.1, ECO 1 (eco/eco1.mk), the
# spare cells (eco/spare.mk) and ECO 2 (eco/eco2.mk)
signoff: release-1.4

# Release 1.1 alone, as it was signed
release-1.1: final
	@status=0; \
	start=$$(date +%s); \
	signoff run signoff/txe.toml -j $(NUM_CORES) --record || status=1; \
	echo "signoff_run $$(( $$(date +%s) - start ))" > $(CURDIR)/build/signoff_time.txt; \
	start=$$(date +%s); \
	$(MAKE) sims || status=1; \
	echo "sims $$(( $$(date +%s) - start ))" >> $(CURDIR)/build/signoff_time.txt; \
	start=$$(date +%s); \
	$(MAKE) -k checks || status=1; \
	echo "checks $$(( $$(date +%s) - start ))" >> $(CURDIR)/build/signoff_time.txt; \
	$(MAKE) stage-times || status=1; \
	exit $$status

stage-times:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(WORK_HOME)/logs/asap7/txe/base $(WORK_HOME)/logs/asap7/txe/eco > $(STAGE_TIMES)
	cat $(CURDIR)/build/signoff_time.txt >> $(STAGE_TIMES)
	cat $(STAGE_TIMES)

# Release 1.2: release 1.1's final database, built if it is absent, and its
# sign-off run before the ECO starts; then ECO 1, its sign-off run (recording
# runs/signoff.csv), the netlist simulations, the own checks and the UPF
# checks of both releases, and the hand-off views of the ECO result. Each part
# runs even when one before it fails; the target fails if any did.
RELEASE_TIMES := $(CURDIR)/build/release_1.2_time.txt

# ECO 1, read before the rule below, whose prerequisite it names, and the
# flat power intent of both releases
include eco/eco1.mk
include upf_flat.mk
include eco/spare.mk
include eco/eco2.mk

release-1.2: $(ECO1_START)
	@status=0; \
	: > $(RELEASE_TIMES); \
	for part in "signoff_1.1:signoff run signoff/txe.toml -j $(NUM_CORES)" \
	    "eco1:$(MAKE) eco1-final" \
	    "signoff_eco1:signoff run signoff/txe-eco1.toml -j $(NUM_CORES) --record" \
	    "sims_eco1:$(MAKE) eco1-sims" \
	    "checks_eco1:$(MAKE) -k eco1-checks" \
	    "upf_flat:$(MAKE) -k check-upf-flat-both" \
	    "views_eco1:$(MAKE) eco1-views"; do \
	  name=$${part%%:*}; \
	  start=$$(date +%s); \
	  sh -c "$${part#*:}" || { status=1; echo "release-1.2: $$name failed"; }; \
	  echo "$$name $$(( $$(date +%s) - start ))" >> $(RELEASE_TIMES); \
	done; \
	$(MAKE) stage-times-1.2 || status=1; \
	exit $$status

stage-times-1.2:
	python3 $(FLOW_HOME)/util/genElapsedTime.py --logDir $(WORK_HOME)/logs/asap7/txe/base \
	  $(WORK_HOME)/logs/asap7/txe/eco $(WORK_HOME)/logs/asap7/txe/eco1 > $(STAGE_TIMES)
	cat $(RELEASE_TIMES) >> $(STAGE_TIMES)
	cat $(STAGE_TIMES)

