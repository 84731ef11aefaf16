# Istres-ALIC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/alic.toml
RESULTS = build/flow/results/asap7/alic/base

.PHONY: test model cases bench function four-state synth floorplan global-place spares place scan cts grt route eco final \
        early floorplan-check signoff signoff-run scan-flush clock-tree layout-check views integration-check \
        ring-race stall-broadcast spare-check clean

# Continuous integration
test: model cases function four-state ring-race spares early floorplan-check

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

# Ring node decisions against a reset that asserts within a clock gate's setup window
ring-race:
	tests/ring_race/run.sh

# Flow stages, rerun when their inputs' content changes
synth floorplan global-place spares place scan cts grt route eco final:
	$(PYTHON) flow/run_stage.py $@

# Constraints and taps on the globally placed database
early: spares
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Floorplan and flow settings against the plan
floorplan-check: spares
	$(PYTHON) flow/run_stage.py check --on 3_3_place_gp.odb

# Hand-off views, the whole sign-off from the routed database, then the project's own checks
# The views come first, because the sign-off compares them with the committed ones. Each part runs even when an
# earlier one fails, so that one run lists every miss.
signoff: final
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) ring-race || status=1; \
	$(MAKE) stall-broadcast || status=1; \
	$(MAKE) spare-check || status=1; \
	exit $$status

SIGNOFF_FLAGS ?=

signoff-run:
	mkdir -p build
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/alic

# Shift a flush pattern through every scan chain of the routed netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_BUILD ?= build/scan_flush

scan-flush:
	tests/scan_flush/run.sh $(SCAN_NETLIST) $(SCAN_BUILD)

# Insertion delay and skew at the slow and fast corners, on the routed database
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_REPORT ?= build/flow/reports/asap7/alic/base/6_clock_tree.rpt

clock-tree:
	ALIC_CHECK_DB=$(CLOCK_DB) ALIC_SPEF_SLOW=$(CLOCK_SPEF) ALIC_SPEF_FAST=$(CLOCK_SPEF) \
	  ALIC_REPORT=$(CLOCK_REPORT) openroad -exit -no_init -threads 7 flow/check_clock_tree.tcl

# Outline, utilization, pin sides, layers, SLVT share and chains on the routed database
LAYOUT_VARIANT ?= base

layout-check:
	ALIC_SCAN_CHAINS=build/flow/reports/asap7/alic/base/scan_chains.txt $(PYTHON) flow/run_stage.py check --on 6_final.odb \
	  --variant $(LAYOUT_VARIANT)

# Hand-off views of the routed block, then the integration check on them
# The views come from the signed-off database named here; each timing view is written in a session of its own.
VIEWS = build/views
BLOCK_DB ?= $(RESULTS)/6_final.odb
BLOCK_GDS ?= $(RESULTS)/6_final.gds
BLOCK_SPEF ?= $(RESULTS)/6_final.spef

views: final
	flow/write_views.sh $(BLOCK_DB) $(BLOCK_GDS) $(VIEWS)
	$(PYTHON) flow/sort_timing.py $(VIEWS)/alic_*.lib
	$(MAKE) integration-check

integration-check:
	flow/integration/run.sh $(VIEWS) $(BLOCK_DB)

# Stall tree and tap broadcast at the slow corner, with no exception on them
STALL_WORK ?= build/stall_broadcast

stall-broadcast:
	ALIC_CHECK_DB=$(BLOCK_DB) ALIC_SPEF_SLOW=$(BLOCK_SPEF) ALIC_SDC=constraints/alic_func.sdc ALIC_WORK=$(STALL_WORK) \
	  openroad -exit -no_init -threads 4 flow/check_stall_broadcast.tcl

# Every planned spare cell in the routed database and the hand-off netlist, at its planned place
# With SPARE_USED, the spares that a change lists are held to its rules instead
SPARE_USED ?=

spare-check:
	ALIC_SPARE_PLAN=build/flow/reports/asap7/alic/base/spares.txt ALIC_CHECK_DB=$(BLOCK_DB) ALIC_NETLIST=$(VIEWS)/alic.v \
	  ALIC_SPARE_USED=$(SPARE_USED) \
	  openroad -python -no_init -no_splash -exit flow/check_spares.py

clean:
	rm -rf build/flow build/signoff
