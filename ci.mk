# Continuous integration: function checks, the flow through placement, early sign-off, own checks

SIGNOFF_RUN = signoff run signoff/txe.toml -j $(NUM_CORES)

.PHONY: ci ci-function ci-early

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early:
	$(SIGNOFF_RUN) --early $(RESULTS)/3_place.odb

ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout: the flow to GDS, the command, the own simulations
.PHONY: signoff
signoff: final
	signoff run signoff/txe.toml -j $(NUM_CORES)
	$(MAKE) sims
