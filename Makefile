# Barcoo-RSD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
TOP := barcoo_rsd
RTL_FILES := rtl/barcoo_pkg.sv $(filter-out rtl/barcoo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.sv))
# The bench build folder follows the engine count, set in flow/flow.mk
TB_BUILD ?= build/tb_e$(NUM_ENGINES)
BENCH_JOBS ?= 4
SIGNOFF_JOBS ?= 8

include flow/flow.mk
CONFIG := signoff/$(DESIGN).toml

.PHONY: test model cases unit fourstate fourstate_netlist check_slvt check_cells bench check_latency function early signoff \
	clock_report scan_en_timing scan_shift check_views views_commit compare_views freeze_areas

# Run everything that CI runs
test:
	scripts/ci_steps.sh

# Check the reference model
model:
	python3 model/test_model.py

# Regenerate the vectors and compare them with the committed ones
cases:
	python3 model/gen_cases.py build/cases
	diff -r --exclude=README.rst tests/cases build/cases
	@echo "cases: committed vectors match the generator"

# Run the unit benches
unit:
	tests/unit/front/run.sh
	tests/unit/back/run_tests.sh
	tests/unit/top/run.sh

# Run the four-state simulation on the RTL
fourstate:
	scripts/fourstate/fourstate.sh

# Run the four-state simulation on the synthesized netlist
fourstate_netlist: $(B)/1_synth.v
	scripts/fourstate/fourstate.sh $(B)/1_synth.v

# Hold the SLVT share of the placed design to the leakage budget
check_slvt: $(B)/4_place.odb
	scripts/check_slvt.tcl $(B)/4_place.odb

# Compare the placed cell count with the planned size
check_cells: $(B)/4_place.odb
	scripts/check_cells.tcl $(B)/4_place.odb $(DESIGN)

# Build and run the top-level bench with the project's own Verilator build,
# at the engine count of the level's design file or of the make line
bench:
	@mkdir -p $(TB_BUILD)
	@echo "bench: NUM_ENGINES = $(NUM_ENGINES), built in $(TB_BUILD)"
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module $(TOP)_tb \
		--output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -DBARCOO_NUM_ENGINES=$(NUM_ENGINES) \
		-Mdir $(TB_BUILD) $(RTL_FILES) $(BENCH_FILES)
	passed=0; failed=0; \
	for run in $$(python3 -c 'import json;print(" ".join(a.split("=")[1] for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'); do \
		$(TB_BUILD)/V$(TOP)_tb +test=$$run +period_ns=0.889 > $(TB_BUILD)/$$run.log 2>&1 || true; \
		if [ "$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "bench: $$run passed"; \
		else failed=$$((failed + 1)); echo "bench: $$run FAILED"; tail -5 $(TB_BUILD)/$$run.log; fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Check the latency of every bench run against its engine count
check_latency:
	scripts/check_latency.tcl $$(python3 -c 'import json;print(" ".join("$(TB_BUILD)/" + a.split("=")[1] + ".log" for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')

# Run the sign-off checks of the function group
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_$(DESIGN) -j $(SIGNOFF_JOBS)

# Check the constraints and taps on the placed database
early: $(B)/4_place.odb
	signoff run $(CONFIG) --early $(B)/4_place.odb --out build/signoff/early_$(DESIGN) -j $(SIGNOFF_JOBS)

# Build the block to GDS, run the whole sign-off command and the project's
# own checks on the final layout
signoff: $(B)/1_synth.v $(B)/6_final.odb
	scripts/signoff_steps.sh $(DESIGN)

# Report clock skew and insertion delay of the final layout
clock_report: $(B)/6_final.odb
	CLOCK_DB=$(B)/6_final.odb $(OPENROAD) -no_splash -no_init -exit scripts/clock_report.tcl

# Time scan_en in shift on the final layout, from the sign-off command's
# extraction
scan_en_timing: $(B)/6_final.odb
	CHECK_DB=$(B)/6_final.odb $(OPENROAD) -no_splash -no_init -exit scripts/scan_en_timing.tcl

# Shift through every scan chain of the final netlist
scan_shift: $(B)/6_final.odb
	scripts/scan_shift/scan_shift.sh $(B)/6_final.v $(B)/scan_chains.txt

# Check the hand-off views again, the timing models against the port budgets
# included
check_views: views
	scripts/check_views.sh $(B)/views $(B)/6_final.odb

# Copy the abstract and the timing models of the final layout into views/,
# where they are committed
views_commit: views
	@mkdir -p views
	cp $(B)/views/$(TOP).lef views/$(DESIGN).lef
	cp $(B)/views/$(TOP)_SS.lib views/$(DESIGN)_SS.lib
	cp $(B)/views/$(TOP)_FF.lib views/$(DESIGN)_FF.lib

# Compare the new abstract and timing models with a release's, as a chip
# that placed that release sees them in a respin
RELEASE_VIEWS ?= 7144431
compare_views: views
	rm -rf $(B)/release_views
	mkdir -p $(B)/release_views
	for suffix in .lef _SS.lib _FF.lib; do \
		git show $(RELEASE_VIEWS):views/$(DESIGN)$$suffix > $(B)/release_views/$(DESIGN)$$suffix; \
	done
	scripts/compare_views.py $(B)/release_views $(B)/views $(DESIGN)

# Write the unit areas that size the level's floorplan, from a scan netlist
# of release 1.2 (a build at ef369a0), where the floorplan was frozen
AREAS_SOURCE ?= the scan netlist of release 1.2 (run 035)
freeze_areas: $(B)/1_scan.odb
	DESIGN=$(DESIGN) SCAN_DB=$(B)/1_scan.odb AREAS_FILE=flow/barcoo_rsd/frozen_areas/$(DESIGN).tcl \
		AREAS_SOURCE="$(AREAS_SOURCE)" $(OPENROAD) -no_splash -exit flow/unit_areas.tcl
