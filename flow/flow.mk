# Barcoo-RSD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad
# The level: barcoo_rsd, the released block from design.json, or the
# full-rate derivative barcoo_rsd_x2 from designs/barcoo_rsd_x2.json. Both
# have the top module barcoo_rsd; each builds in a folder of its own.
DESIGN ?= barcoo_rsd
ifeq ($(DESIGN),barcoo_rsd)
DESIGN_FILE := design.json
else
DESIGN_FILE := designs/$(DESIGN).json
endif
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error no design file $(DESIGN_FILE) for level $(DESIGN))
endif
export DESIGN DESIGN_FILE
B ?= build/$(DESIGN)
export BUILD_DIR := $(B)

# The engine count comes from the level's design file unless the make line
# sets it. The file that holds it changes only with its content, so that a
# stage reruns only when the count changes.
NUM_ENGINES ?= $(shell python3 -c 'import json;print(json.load(open("$(DESIGN_FILE)"))["defines"]["BARCOO_NUM_ENGINES"])')
export NUM_ENGINES
RTL := $(sort $(wildcard rtl/*.sv))
# The make rules themselves are left out of the stamps, so that a new rule
# does not rerun every stage
COMMON := flow/asap7.tcl flow/barcoo_rsd/config.tcl
SCRIPTS := $(COMMON) flow/lib.tcl
SDC := constraints/barcoo_rsd.func.sdc flow/barcoo_rsd/barcoo_rsd.sdc

.PHONY: synth scan floorplan pdn place duplicate stitch cts route eco final check_floorplan image FORCE

synth: $(B)/1_synth.v
scan: $(B)/1_scan.odb
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
duplicate: $(B)/5_duplicate.odb
stitch: $(B)/5_stitch.odb
cts: $(B)/6_1_cts.odb
route: $(B)/6_2_route.odb
eco: $(B)/6_3_eco.odb
final: $(B)/6_final.odb

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(B)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Draw a stage's layout into a committed picture with a 16-colour palette
define layout_image
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(1) IMAGE_FILE=$@ $(OPENROAD) -no_splash -no_init -gui -exit flow/image.tcl 2>&1 | tee $(B)/logs/image_$(1).log
	convert $@ -colors 16 PNG8:$@
endef

# Run an OpenROAD stage script with its log
define openroad_stage
	$(OPENROAD) -no_splash -no_init -exit $(1) 2>&1 | tee $(B)/logs/$(2).log
endef

$(B)/engines.txt: FORCE
	@mkdir -p $(B)
	@echo "NUM_ENGINES=$(NUM_ENGINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/1_synth.stamp: $(RTL) $(B)/engines.txt flow/synth.tcl flow/abc.script $(COMMON) FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/1_synth.stamp
	$(YOSYS) -c flow/synth.tcl -q -l $(B)/logs/1_synth.log
	@if grep -q "cannot detect the invertor gate" $(B)/logs/1_synth.log; then \
		echo "FLOW FAIL: ABC found no inverter in its library, so its netlist is wrong"; rm -f $@; exit 1; fi

$(B)/1_scan.stamp: $(B)/1_synth.v flow/scan.tcl $(SCRIPTS) FORCE
	$(stamp)
$(B)/1_scan.odb: $(B)/1_scan.stamp
	$(call openroad_stage,flow/scan.tcl,1_scan)

$(B)/2_floorplan.stamp: $(B)/1_scan.odb flow/barcoo_rsd/floorplan.tcl flow/barcoo_rsd/frozen_areas/$(DESIGN).tcl $(SCRIPTS) FORCE
	$(stamp)
$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(call openroad_stage,flow/barcoo_rsd/floorplan.tcl,2_floorplan)

$(B)/3_pdn.stamp: $(B)/2_floorplan.odb flow/barcoo_rsd/pdn.tcl $(SCRIPTS) FORCE
	$(stamp)
$(B)/3_pdn.odb: $(B)/3_pdn.stamp
	$(call openroad_stage,flow/barcoo_rsd/pdn.tcl,3_pdn)

$(B)/4_place.stamp: $(B)/3_pdn.odb flow/place.tcl $(SDC) $(SCRIPTS) FORCE
	$(stamp)
$(B)/4_place.odb: $(B)/4_place.stamp
	$(call openroad_stage,flow/place.tcl,4_place)

$(B)/5_duplicate.stamp: $(B)/4_place.odb flow/duplicate.tcl $(SDC) $(SCRIPTS) FORCE
	$(stamp)
$(B)/5_duplicate.odb: $(B)/5_duplicate.stamp
	$(call openroad_stage,flow/duplicate.tcl,5_duplicate)

# Scan chains by location, with the chain report and the netlist for the
# shift simulation
$(B)/5_stitch.stamp: $(B)/5_duplicate.odb flow/stitch.tcl flow/barcoo_rsd/scan.tcl $(SCRIPTS) FORCE
	$(stamp)
$(B)/5_stitch.odb: $(B)/5_stitch.stamp
	$(call openroad_stage,flow/stitch.tcl,5_stitch)
$(B)/5_stitch.v $(B)/scan_chains.txt: $(B)/5_stitch.odb

$(B)/6_1_cts.stamp: $(B)/5_stitch.odb flow/cts.tcl flow/barcoo_rsd/clock.tcl $(SDC) $(SCRIPTS) FORCE
	$(stamp)
$(B)/6_1_cts.odb: $(B)/6_1_cts.stamp
	$(call openroad_stage,flow/cts.tcl,6_1_cts)

$(B)/6_2_route.stamp: $(B)/6_1_cts.odb flow/route.tcl flow/barcoo_rsd/clock.tcl $(SDC) $(SCRIPTS) FORCE
	$(stamp)
$(B)/6_2_route.odb: $(B)/6_2_route.stamp
	$(call openroad_stage,flow/route.tcl,6_2_route)

# Timing ECO on the extracted wires of the routed block, which keeps the
# routed database when both margins are met
$(B)/6_3_eco.stamp: $(B)/6_2_route.odb flow/eco.tcl flow/extract.tcl flow/barcoo_rsd/eco.tcl flow/barcoo_rsd/clock.tcl $(SDC) $(SCRIPTS) FORCE
	$(stamp)
$(B)/6_3_eco.odb: $(B)/6_3_eco.stamp
	$(call openroad_stage,flow/eco.tcl,6_3_eco)

# Test the ECO procedures on a routed database with a change of its own: a
# buffer on a long net and three resized registers, then fill and the GDS,
# all in a folder of the test's own
ECO_TEST_INPUT ?= $(B)/6_2_route.odb
ECO_TEST_DIR ?= $(B)/eco_test
.PHONY: eco_test
eco_test: $(ECO_TEST_INPUT)
	@mkdir -p $(ECO_TEST_DIR)
	ECO_TEST_INPUT=$(ECO_TEST_INPUT) ECO_TEST_DIR=$(ECO_TEST_DIR) \
		$(OPENROAD) -no_splash -no_init -exit flow/eco_test.tcl 2>&1 | tee $(ECO_TEST_DIR)/eco_test.log
	BACKEND_BUILD_DIR=$(ECO_TEST_DIR) $(OPENROAD) -no_splash -no_init -exit flow/finish.tcl 2>&1 | tee $(ECO_TEST_DIR)/6_final.log

# Fill, the final database, DEF, netlist and GDS, and timing with
# extracted wires
$(B)/6_final.stamp: $(B)/6_3_eco.odb flow/finish.tcl $(SDC) $(SCRIPTS) FORCE
	$(stamp)
$(B)/6_final.odb: $(B)/6_final.stamp
	$(call openroad_stage,flow/finish.tcl,6_final)
$(B)/6_final.gds $(B)/6_final.v $(B)/6_final.def: $(B)/6_final.odb

check_floorplan: $(B)/4_place.odb
	$(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log

# First and last registers of every port, on the final layout
.PHONY: check_port_registers
check_port_registers: $(B)/6_final.odb
	CHECK_DB=$(B)/6_final.odb $(OPENROAD) -no_splash -no_init -exit scripts/check_port_registers.tcl 2>&1 | tee $(B)/logs/check_port_registers.log

image: doc/images/$(DESIGN)_units.png doc/images/$(DESIGN)_placed.png doc/images/$(DESIGN)_routed.png
doc/images/$(DESIGN)_units.png: $(B)/4_place.odb flow/unit_image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ $(OPENROAD) -no_splash -no_init -gui -exit flow/unit_image.tcl 2>&1 | tee $(B)/logs/image_units.log
	convert $@ -colors 16 PNG8:$@
doc/images/$(DESIGN)_placed.png: $(B)/5_duplicate.odb flow/image.tcl
	$(call layout_image,5_duplicate)
doc/images/$(DESIGN)_routed.png: $(B)/6_final.odb flow/image.tcl
	$(call layout_image,6_final)

# Hand-off views: the abstract with copies of the final netlist, parasitics,
# layout and constraints, then the Liberty of each corner in a session of its
# own, and a check of them all
.PHONY: views
views: $(B)/views/barcoo_rsd.lef
$(B)/views.stamp: $(B)/6_final.odb constraints/barcoo_rsd.func.sdc constraints/barcoo_rsd.shift.sdc flow/views.tcl scripts/check_views.sh scripts/read_liberty.py scripts/layout_facts.tcl $(SCRIPTS) FORCE
	$(stamp)
$(B)/views/barcoo_rsd.lef: $(B)/views.stamp
	VIEWS_STEP=abstract $(call openroad_stage,flow/views.tcl,views_abstract)
	VIEWS_STEP=SS $(call openroad_stage,flow/views.tcl,views_SS)
	VIEWS_STEP=FF $(call openroad_stage,flow/views.tcl,views_FF)
	scripts/check_views.sh $(B)/views 2>&1 | tee $(B)/logs/check_views.log
