# Istres-ALIC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/alic.toml
RESULTS = build/flow/results/asap7/alic/base

.PHONY: test model cases bench function four-state synth floorplan global-place place scan cts grt route final \
        early floorplan-check signoff signoff-run scan-flush clock-tree layout-check views clean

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
synth floorplan global-place place scan cts grt route final:
	$(PYTHON) flow/run_stage.py $@

# Constraints and taps on the globally placed database
early: global-place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Floorplan and flow settings against the plan
floorplan-check: global-place
	$(PYTHON) flow/run_stage.py check --on 3_3_place_gp.odb

# Whole sign-off from the routed database, then the project's own checks
# Each part runs even when an earlier one fails, so that one run lists every miss.
signoff: final
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/alic

# Shift a flush pattern through every scan chain of the routed netlist
scan-flush:
	tests/scan_flush/run.sh $(RESULTS)/6_final.v

# Insertion delay and skew at the slow and fast corners, on the routed database
clock-tree:
	ALIC_CHECK_DB=$(RESULTS)/6_final.odb ALIC_SPEF_SLOW=$(RESULTS)/6_final.spef ALIC_SPEF_FAST=$(RESULTS)/6_final.spef \
	  ALIC_REPORT=build/flow/reports/asap7/alic/base/6_clock_tree.rpt openroad -exit -no_init -threads 7 flow/check_clock_tree.tcl

# Outline, utilization, pin sides, layers, SLVT share and chains on the routed database
layout-check:
	ALIC_SCAN_CHAINS=build/flow/reports/asap7/alic/base/scan_chains.txt $(PYTHON) flow/run_stage.py check --on 6_final.odb

# Hand-off views of the routed block
# Each corner's timing view is written in a session of its own, because with both corners loaded the fast view
# takes the slow clock-to-output delays.
ORFS = $(MAKE) --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=base
VIEWS = build/views

views: final
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(RESULTS)/alic_$$corner.lib $(VIEWS)/; \
	done
	cp $(RESULTS)/alic.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(VIEWS)/
	ls -l $(VIEWS)

clean:
	rm -rf build/flow build/signoff
