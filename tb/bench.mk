# =============================================================================
# bench.mk : testbench, mutants and continuous integration targets
# =============================================================================

SIGNOFF_CORES ?= 8

.PHONY: bench mutants cases-current ci

# -----------------------------------------------------------------------------
# Testbench on the RTL
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/nettle_pse.toml --only lock,design,bench --out build/signoff-bench -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/nettle_pse.toml --only coverage,mutants --out build/signoff-mutants -j $(SIGNOFF_CORES)

# The committed cases must be what the model generates now.
cases-current: model
	git diff --exit-code --stat -- tests/cases

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: cases-current
	signoff run signoff/nettle_pse.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
