# ==============================================================================
# model.mk : reference model self-test and test cases
# ==============================================================================

MODEL_PYTHON ?= python3
MODEL_BUILD  := build/model
MODEL_CASE   ?= workload
MODEL_SEARCH ?= 0
MODEL_FAULTS := exponent taps twiddle

.PHONY: model model-selftest model-cases model-dump

model: model-selftest model-cases

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each deliberate fault must end the self-test with SELFTEST FAIL, not with a crash.
model-selftest:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/pse_model.py --selftest
	@for fault in $(MODEL_FAULTS); do \
	  log=$(MODEL_BUILD)/selftest_$$fault.log; \
	  $(MODEL_PYTHON) model/pse_model.py --selftest-bad $$fault > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^SELFTEST FAIL' $$log; then \
	    echo "deliberate $$fault fault not caught (exit $$status, see $$log)"; \
	    exit 1; \
	  fi; \
	  echo "deliberate $$fault fault caught"; \
	done

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

model-cases: model-selftest
	$(MODEL_PYTHON) model/gen_cases.py

model-dump:
	$(MODEL_PYTHON) model/pse_model.py --case tests/cases/$(MODEL_CASE) --search $(MODEL_SEARCH) \
	  --dump $(MODEL_BUILD)/dump/$(MODEL_CASE)/search$(MODEL_SEARCH)
