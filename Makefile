# Istres-ALIC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/alic.toml
RESULTS = build/flow/results/asap7/alic/base

.PHONY: test model cases bench function four-state synth floorplan global-place spares place scan cts grt route eco final \
        early floorplan-check signoff signoff-base signoff-run scan-flush clock-tree layout-check views integration-check \
        eco-copy eco-function eco-four-state eco-synth eco-final eco-views eco-signoff eco-signoff-run eco-base-layers eco-paths \
        stall-broadcast spare-check clean

# Continuous integration
test: model cases function four-state eco-function eco-four-state spares early floorplan-check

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

# Release 1.2: release 1.1's sources with the change's patch, in a copy under build/
ECO = saturated
ECO_COPY = build/eco/$(ECO)
ECO_CONFIG = signoff/alic_$(ECO).toml

eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests design.json $(ECO_COPY)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_COPY) < eco/$(ECO).patch
	$(PYTHON) eco/write_design.py $(ECO_COPY)

# Bench, mutants and coverage of the change, and its four-state check
eco-function: eco-copy
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

eco-four-state: eco-copy
	tests/four_state/run.sh $(ECO_COPY)/rtl

# Synthesis of the patched copy, which the change's equivalence check reads
eco-synth: eco-copy
	$(PYTHON) flow/run_stage.py synth --variant $(ECO) --rtl $(ECO_COPY)/rtl

# The change on the base's routed database: netlist edit, routing of the changed nets, fill, extraction and GDS
ECO_RESULTS = build/flow/results/asap7/alic/$(ECO)
ECO_REPORTS = build/flow/reports/asap7/alic/$(ECO)
ECO_VIEWS = build/views_$(ECO)

eco-final: final
	$(PYTHON) eco/run_eco.py

eco-views: eco-final
	flow/write_views.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)
	$(PYTHON) eco/sort_timing.py $(ECO_VIEWS)/alic_*.lib
	flow/integration/run.sh $(ECO_VIEWS) $(ECO_RESULTS)/6_final.odb

# Sign-off of the change, then the project's own checks on its layout
eco-signoff: eco-final
	status=0; \
	$(MAKE) eco-synth || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-base-layers || status=1; \
	$(MAKE) eco-paths || status=1; \
	$(MAKE) eco-four-state || status=1; \
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_BUILD=build/scan_flush_$(ECO) || status=1; \
	$(MAKE) clock-tree CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(ECO_REPORTS)/6_clock_tree.rpt || status=1; \
	$(MAKE) layout-check LAYOUT_VARIANT=$(ECO) || status=1; \
	$(MAKE) stall-broadcast BLOCK_DB=$(ECO_RESULTS)/6_final.odb BLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  STALL_WORK=build/stall_broadcast_$(ECO) || status=1; \
	$(MAKE) spare-check BLOCK_DB=$(ECO_RESULTS)/6_final.odb VIEWS=$(ECO_VIEWS) SPARE_USED=eco/$(ECO)_spares.txt || status=1; \
	exit $$status

eco-signoff-run:
	mkdir -p build
	flock build/signoff.lock $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/alic_$(ECO)

# Worst setup and hold paths through each net that the change made, at SS and FF
eco-paths:
	for corner in slow fast; do \
	  eval "$$($(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
	    print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p')"; \
	  ALIC_CHECK_DB=$(ECO_RESULTS)/6_final.odb ALIC_SPEF=$(ECO_RESULTS)/6_final.spef ALIC_CORNER=$$corner \
	    ALIC_REPORT=$(ECO_REPORTS)/eco_paths_$$corner.txt openroad -exit -no_init -threads 4 eco/report_paths.tcl || exit 1; \
	done

# Every instance's name, master, place and orientation equal to release 1.1's, on the change's layout
eco-base-layers:
	ALIC_CHECK_DB=$(ECO_RESULTS)/6_final.odb ALIC_BASE_HASH=eco/base_layers.sha256 \
	  openroad -python -no_init -no_splash -exit eco/base_layers.py

# Flow stages, rerun when their inputs' content changes
synth floorplan global-place spares place scan cts grt route eco final:
	$(PYTHON) flow/run_stage.py $@

# Constraints and taps on the globally placed database
early: spares
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Floorplan and flow settings against the plan
floorplan-check: spares
	$(PYTHON) flow/run_stage.py check --on 3_3_place_gp.odb

# Release 1.1 and the release 1.2 change side by side, each signed off with the project's own checks
signoff: eco-synth final
	$(MAKE) -k -j2 --output-sync=recurse signoff-base eco-signoff

# Hand-off views, the whole sign-off from the routed database, then the project's own checks
# The views come first, because the sign-off compares them with the committed ones. Each part runs even when an
# earlier one fails, so that one run lists every miss.
signoff-base: final
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) stall-broadcast || status=1; \
	$(MAKE) spare-check || status=1; \
	exit $$status

SIGNOFF_FLAGS ?=

# Both sign-off runs may record into runs/signoff.csv, so they take turns.
signoff-run:
	mkdir -p build
	flock build/signoff.lock $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/alic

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
