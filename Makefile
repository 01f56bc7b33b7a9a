include flow/flow.mk

SDC_FILE ?= constraints/djt_func.sdc
SDC_FILES = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
FLOW_DIR := flow
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export SDC_FILE FLOW_DIR

.PHONY: synth floorplan pdn scan place ci-place ci signoff check-floorplan check-floorplan-fault bumps layout-picture clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.png $(BUILD_DIR)/placed_units.png
ci-place: place

# A stage reruns when the hash of its input files and settings changes, whatever the files' dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(1),$(name)=$($(name)))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
@echo "$(1): started"
@start=$$(date +%s); \
$(2) > $(BUILD_DIR)/$(1).out 2>&1 || { tail -30 $(BUILD_DIR)/$(1).out; exit 1; }; \
grep -h -E "^($(1)|scan|constraints):" $(BUILD_DIR)/$(1).out || true; \
echo "$(1): finished in $$(( $$(date +%s) - start )) s"
endef

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

$(BUILD_DIR)/synth.sha256: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(SYNTH_SETTINGS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha256
	$(call run_stage,synth,TMPDIR=/tmp yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.sha256: $(BUILD_DIR)/synth.v $(SDC_FILES) flow/common.tcl flow/floorplan.tcl flow/pins.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha256
	$(call run_stage,floorplan,$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl)

$(BUILD_DIR)/pdn.sha256: $(BUILD_DIR)/floorplan.odb $(SDC_FILES) flow/common.tcl flow/pdn.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(PDN_SETTINGS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sha256
	$(call run_stage,pdn,$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl)

$(BUILD_DIR)/scan.sha256: $(BUILD_DIR)/pdn.odb $(SDC_FILES) flow/common.tcl flow/scan.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(SCAN_SETTINGS))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sha256
	$(call run_stage,scan,$(OPENROAD) -log $(BUILD_DIR)/scan.log flow/scan.tcl)

$(BUILD_DIR)/place.sha256: $(BUILD_DIR)/scan.odb $(SDC_FILES) flow/common.tcl flow/place.tcl flow/pins.tcl \
                           flow/scan_stitch.tcl $(MIRROR_SCRIPT) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(SCAN_SETTINGS) $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.sha256
	$(call run_stage,place,$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl)
	$(if $(MIRROR_SCRIPT),$(call run_stage,mirror,MIRROR_DB=placed $(OPENROAD) -log $(BUILD_DIR)/mirror.log $(MIRROR_SCRIPT)))

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd layout_def=$(BUILD_DIR)/placed.def -rd image=$@

$(BUILD_DIR)/placed_units.png: $(BUILD_DIR)/placed.odb flow/unit_image.py
	openroad -python -exit -no_splash flow/unit_image.py $(BUILD_DIR)/placed.odb $@

# README picture of the final layout, committed as runs/final_units.png
layout-picture: $(BUILD_DIR)/final_units.png

$(BUILD_DIR)/final_units.png: $(BUILD_DIR)/final.odb flow/unit_image.py
	openroad -python -exit -no_splash flow/unit_image.py $(BUILD_DIR)/final.odb $@ --floorplan --width 1000

# The floorplan and scan check and its fault test read CHECKS_ODB (scripts/checks.mk): the placed database unless
# another is given. make signoff gives the final database.
FLOORPLAN_CHECK_ARGS = --odb $(CHECKS_ODB) --floorplan $(BUILD_DIR)/scan.odb --chains $(BUILD_DIR)/scan_chains.txt

check-floorplan: $(BUILD_DIR)/placed.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)

check-floorplan-fault: $(BUILD_DIR)/placed.odb
	openroad -python -exit -no_splash scripts/check_floorplan_fault.py $(FLOORPLAN_CHECK_ARGS) --out $(BUILD_DIR)/floorplan_fault

bumps: $(BUILD_DIR)/pdn.odb
	openroad -python -exit -no_splash scripts/bump_sources.py $(BUILD_DIR)/pdn.odb signoff/$(LEVEL)_bumps.toml --pad $(BUMP_PAD_UM)

ci:
	scripts/ci

# the whole flow to GDS and views, the sign-off command and the project's own checks
signoff:
	scripts/signoff

include scripts/checks.mk
-include flow/backend.mk

# Release 1.2's change reads release 1.1's build, and the compact derivative (release 2.0) is built from release
# 1.2's patched sources at its own level.
ifeq ($(LEVEL),djt)
include eco/tag_sum.mk
include flow/compact.mk
endif

clean:
	rm -rf $(BUILD_DIR)
