# Istres-ALIC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/alic.toml
RESULTS = build/flow/results/asap7/alic/base

.PHONY: test model cases bench function four-state synth floorplan global-place place early floorplan-check clean

# Continuous integration
test: model cases function four-state global-place early floorplan-check

# Reference model self-test
model:
	$(PYTHON) model/test_model.py

# Regenerate the bench cases and require them unchanged
cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Bench, mutants and coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# No control output unknown after reset, in four-state simulation
four-state:
	tests/four_state/run.sh

# Flow stages, rerun when their inputs' content changes
synth floorplan global-place place:
	$(PYTHON) flow/run_stage.py $@

# Constraints and taps on the globally placed database
early: global-place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Floorplan and flow settings against the plan
floorplan-check: global-place
	$(PYTHON) flow/run_stage.py check --on 3_3_place_gp.odb

clean:
	rm -rf build/flow build/signoff
