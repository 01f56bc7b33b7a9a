# release 1.2, the tag word with the significance sum, made as an engineering change on release 1.1's database
TAG_SUM_DIR    := build/djt_tag_sum
TAG_SUM_SRC    := $(TAG_SUM_DIR)/src
TAG_SUM_PATCH  := eco/tag_sum.patch
TAG_SUM_COPIED := design.json $(sort $(shell find rtl tb tests model macros -type f -not -name '*.pyc'))

.PHONY: tag-sum-source

# The synthesis of the copy calls make again with the copy's build folder, which must not see these rules.
ifneq ($(BUILD_DIR),$(TAG_SUM_DIR))

tag-sum-source: $(TAG_SUM_SRC)/design.json

# patched copy of the sources, with a design description of its own
$(TAG_SUM_DIR)/source.sha256: $(TAG_SUM_PATCH) eco/copy_design.py $(TAG_SUM_COPIED) FORCE
	$(call stamp,TAG_SUM_SRC)

$(TAG_SUM_SRC)/design.json: $(TAG_SUM_DIR)/source.sha256
	rm -rf $(TAG_SUM_SRC)
	mkdir -p $(TAG_SUM_SRC)
	cp --parents $(TAG_SUM_COPIED) $(TAG_SUM_SRC)/
	patch -p1 -s -d $(TAG_SUM_SRC) < $(TAG_SUM_PATCH)
	python3 eco/copy_design.py $(TAG_SUM_SRC)

# the patched RTL, synthesised with release 1.1's script and settings
.PHONY: tag-sum-synth

tag-sum-synth: $(TAG_SUM_SRC)/design.json
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(TAG_SUM_DIR) DESIGN_JSON=$(TAG_SUM_SRC)/design.json

$(TAG_SUM_DIR)/synth.v: $(TAG_SUM_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(TAG_SUM_DIR) DESIGN_JSON=$(TAG_SUM_SRC)/design.json

# The plan script must refuse a layout that is not the released synthesis: here the patched synthesis stands in
# for release 1.1's, so the layout differs from it at the eight tag inputs.
.PHONY: tag-sum-plan-fault

tag-sum-plan-fault: $(TAG_SUM_DIR)/synth.v $(BUILD_DIR)/final.odb
	@mkdir -p $(TAG_SUM_CHECKS)
	@if python3 eco/plan_change.py --before $(TAG_SUM_DIR)/synth.v --after $(TAG_SUM_DIR)/synth.v \
	  --layout $(BUILD_DIR)/final.v --liberty $(SLOW_LIBS) $(MACRO_LIBS) --out $(TAG_SUM_CHECKS)/plan_fault.tsv \
	  > $(TAG_SUM_CHECKS)/plan_fault.log 2>&1; then \
	  echo "plan fault: FAIL, the plan accepted a layout that differs from its released synthesis"; exit 1; \
	elif grep -q "^plan: 8 inputs of the layout differ from the released synthesis" $(TAG_SUM_CHECKS)/plan_fault.log; then \
	  grep "^plan: 8 inputs" $(TAG_SUM_CHECKS)/plan_fault.log; \
	  echo "plan fault: PASS, the plan refused the layout as it should"; \
	else \
	  tail -3 $(TAG_SUM_CHECKS)/plan_fault.log; echo "plan fault: FAIL, the plan stopped for another reason"; exit 1; \
	fi

# A stage of the change runs with the build folder of release 1.2, and reads release 1.1's from BASE_DIR.
define tag_sum_stage
@echo "tag_sum $(1): started"
@start=$$(date +%s); \
BUILD_DIR=$(TAG_SUM_DIR) BASE_DIR=$(BUILD_DIR) $(2) > $(TAG_SUM_DIR)/$(1).out 2>&1 || { tail -30 $(TAG_SUM_DIR)/$(1).out; exit 1; }; \
grep -h -E "^($(1)|plan|constraints):" $(TAG_SUM_DIR)/$(1).out || true; \
echo "tag_sum $(1): finished in $$(( $$(date +%s) - start )) s"
endef

.PHONY: tag-sum tag-sum-plan tag-sum-eco

tag-sum: $(TAG_SUM_DIR)/final.gds $(TAG_SUM_DIR)/views/djt.lef
tag-sum-plan: $(TAG_SUM_DIR)/plan.tsv
tag-sum-eco: $(TAG_SUM_DIR)/eco.odb

# which inputs of registers change, and which nets of the released layout carry their new functions
$(TAG_SUM_DIR)/plan.sha256: $(TAG_SUM_DIR)/synth.v $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.odb eco/plan_change.py FORCE
	$(call stamp,SLOW_LIBS MACRO_LIBS)

$(TAG_SUM_DIR)/plan.tsv: $(TAG_SUM_DIR)/plan.sha256
	$(call tag_sum_stage,plan,python3 eco/plan_change.py --before $(BUILD_DIR)/synth.v --after $(TAG_SUM_DIR)/synth.v \
	  --layout $(BUILD_DIR)/final.v --liberty $(SLOW_LIBS) $(MACRO_LIBS) --out $@)

# the change on release 1.1's final database, routed and written as the ECO database of release 1.2
$(TAG_SUM_DIR)/eco.sha256: $(TAG_SUM_DIR)/plan.tsv $(BUILD_DIR)/final.odb $(SDC_FILES) flow/common.tcl flow/eco_common.tcl \
                           eco/tag_sum.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(FINISH_SETTINGS))

$(TAG_SUM_DIR)/eco.odb: $(TAG_SUM_DIR)/eco.sha256
	$(call tag_sum_stage,eco,$(OPENROAD) -log $(TAG_SUM_DIR)/eco.log eco/tag_sum.tcl)

# finishing, GDS and views by release 1.1's scripts
$(TAG_SUM_DIR)/finish.sha256: $(TAG_SUM_DIR)/eco.odb $(SDC_FILES) flow/common.tcl flow/finish.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(FINISH_SETTINGS))

$(TAG_SUM_DIR)/final.odb: $(TAG_SUM_DIR)/finish.sha256
	$(call tag_sum_stage,finish,$(OPENROAD) -log $(TAG_SUM_DIR)/finish.log flow/finish.tcl)

$(TAG_SUM_DIR)/gds.sha256: $(TAG_SUM_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(COMMON_SETTINGS) $(GDS_SETTINGS))

$(TAG_SUM_DIR)/final.gds: $(TAG_SUM_DIR)/gds.sha256
	$(call tag_sum_stage,gds,klayout -zz -r flow/gds.py -rd layout_def=$(TAG_SUM_DIR)/final.def -rd gds=$@ \
	  -rd image=$(TAG_SUM_DIR)/final.png)

$(TAG_SUM_DIR)/views.sha256: $(TAG_SUM_DIR)/final.odb $(SDC_FILES) flow/common.tcl flow/views.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(VIEW_SETTINGS))

$(TAG_SUM_DIR)/views/djt.lef: $(TAG_SUM_DIR)/views.sha256
	@mkdir -p $(@D)
	$(call tag_sum_stage,views_$(word 1,$(VIEW_CORNERS)),VIEW_CORNER=$(word 1,$(VIEW_CORNERS)) \
	  $(OPENROAD) -log $(TAG_SUM_DIR)/views_$(word 1,$(VIEW_CORNERS)).log flow/views.tcl)
	$(call tag_sum_stage,views_$(word 2,$(VIEW_CORNERS)),VIEW_CORNER=$(word 2,$(VIEW_CORNERS)) \
	  $(OPENROAD) -log $(TAG_SUM_DIR)/views_$(word 2,$(VIEW_CORNERS)).log flow/views.tcl)
	$(call tag_sum_stage,views_$(word 1,$(VIEW_MODES)),VIEW_CORNER=$(word 1,$(VIEW_CORNERS)) VIEW_MODE=$(word 1,$(VIEW_MODES)) \
	  $(OPENROAD) -log $(TAG_SUM_DIR)/views_$(word 1,$(VIEW_MODES)).log flow/views.tcl)
	$(call tag_sum_stage,views_$(word 2,$(VIEW_MODES)),VIEW_CORNER=$(word 1,$(VIEW_CORNERS)) VIEW_MODE=$(word 2,$(VIEW_MODES)) \
	  $(OPENROAD) -log $(TAG_SUM_DIR)/views_$(word 2,$(VIEW_MODES)).log flow/views.tcl)

# project checks on release 1.2's final layout and patched sources
TAG_SUM_CHECKS := $(CHECKS_DIR)/djt_tag_sum
TAG_SUM_FINAL  := $(TAG_SUM_DIR)/final.odb

.PHONY: tag-sum-check-views tag-sum-check-floorplan tag-sum-check-clock-slew tag-sum-scan-shift tag-sum-vt-mix \
        tag-sum-four-state tag-sum-latency-fault

tag-sum-check-views: $(TAG_SUM_DIR)/views/djt.lef
	@CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) scripts/check_views.sh signoff/djt_tag_sum.toml $(TAG_SUM_DIR)/views \
	  $(TAG_SUM_CHECKS)/views

# The change moves no cell, so release 1.1's floorplan database and chain list still describe the layout.
tag-sum-check-floorplan: $(TAG_SUM_FINAL)
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(TAG_SUM_FINAL) --floorplan $(BUILD_DIR)/scan.odb \
	  --chains $(BUILD_DIR)/scan_chains.txt

tag-sum-check-clock-slew: $(TAG_SUM_FINAL)
	@status=0; \
	$(foreach corner,ss ff,$(foreach mode,$(CLOCK_SLEW_MODES),\
	  { $(call clock_slew_run,$<,$(corner),$(mode),$(TAG_SUM_DIR)/clock_slew_$(corner)_$(firstword $(subst :, ,$(mode))).log); } \
	  || status=1;)) \
	exit $$status

tag-sum-scan-shift: $(TAG_SUM_FINAL)
	scripts/scan_shift.sh $(TAG_SUM_FINAL) $(BUILD_DIR)/scan_chains.txt $(TAG_SUM_CHECKS)/scan_shift

tag-sum-vt-mix: $(TAG_SUM_FINAL)
	CHECK_ODB=$(TAG_SUM_FINAL) $(OPENROAD_TCL) scripts/vt_mix.tcl

tag-sum-four-state: $(TAG_SUM_SRC)/design.json
	scripts/four_state.sh $(TAG_SUM_SRC) $(TAG_SUM_CHECKS)/four_state

tag-sum-latency-fault: $(TAG_SUM_SRC)/design.json
	@$(MAKE) --no-print-directory latency-fault DESIGN_JSON=$(TAG_SUM_SRC)/design.json LATENCY_BENCH=$(TAG_SUM_SRC)/tb/djt_tb.sv \
	  LATENCY_DEFINES='-DDJT_CASES=\"$(TAG_SUM_SRC)/tests/cases/\"' LATENCY_FAULT_DIR=$(TAG_SUM_CHECKS)/latency_fault

endif
