# Barcoo-RSD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad
B := build/barcoo_rsd
RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/flow.mk flow/asap7.tcl flow/barcoo_rsd/config.tcl
SCRIPTS := $(COMMON) flow/lib.tcl
SDC := constraints/barcoo_rsd.func.sdc flow/barcoo_rsd/barcoo_rsd.sdc

.PHONY: synth scan floorplan pdn place duplicate check_floorplan image FORCE

synth: $(B)/1_synth.v
scan: $(B)/1_scan.odb
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
duplicate: $(B)/5_duplicate.odb

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(B)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run an OpenROAD stage script with its log
define openroad_stage
	$(OPENROAD) -no_splash -no_init -exit $(1) 2>&1 | tee $(B)/logs/$(2).log
endef

$(B)/1_synth.stamp: $(RTL) flow/synth.tcl flow/abc.script $(COMMON) FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/1_synth.stamp
	$(YOSYS) -c flow/synth.tcl -q -l $(B)/logs/1_synth.log
	@if grep -q "cannot detect the invertor gate" $(B)/logs/1_synth.log; then \
		echo "FLOW FAIL: ABC found no inverter in its library, so its netlist is wrong"; rm -f $@; exit 1; fi

$(B)/1_scan.stamp: $(B)/1_synth.v flow/scan.tcl $(SCRIPTS) FORCE
	$(stamp)
$(B)/1_scan.odb: $(B)/1_scan.stamp
	$(call openroad_stage,flow/scan.tcl,1_scan)

$(B)/2_floorplan.stamp: $(B)/1_scan.odb flow/barcoo_rsd/floorplan.tcl $(SCRIPTS) FORCE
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

check_floorplan: $(B)/4_place.odb
	$(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log

image: doc/images/barcoo_rsd_placed.png
doc/images/barcoo_rsd_placed.png: $(B)/5_duplicate.odb flow/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -gui -exit flow/image.tcl 2>&1 | tee $(B)/logs/image.log
	convert $@ -colors 16 PNG8:$@
