# Ubatuba-ATMR build and checks

PYTHON ?= $(shell command -v /usr/bin/python3 || command -v python3)
SIGNOFF_CONFIG := signoff/atmr.toml

.PHONY: ci model-test cases cases-check schedule bench function signoff signoff-run
.DEFAULT_GOAL := ci

# reference model and its vectors
model-test:
	$(PYTHON) model/atmr_model.py --self-test

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

schedule:
	$(PYTHON) model/bank_schedule.py

# testbench on the RTL, judged by signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# testbench with coverage and mutants, as CI runs it
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# every result from a clean checkout: the flow to GDS, the whole sign-off
# run and the project's own checks; both parts run, so that a failure of
# one does not hide the other
signoff:
	$(MAKE) --no-print-directory backend
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out build/signoff/atmr

# continuous integration: every step runs, the summary counts them
ci:
	bash scripts/ci_steps.sh

include flow/flow.mk
-include flow/backend.mk
-include checks/checks.mk
-include flow/views.mk
-include flow/m7_fill.mk
-include tb/bench.mk
-include tb/formal.mk
