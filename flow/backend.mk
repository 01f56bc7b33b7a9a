# back-end stages, with the level's settings from flow/flow.mk
MEASURED = /usr/bin/time -f "$(1): %e s, %M kB peak" -a -o $(BUILD_DIR)/backend_usage.txt

.PHONY: cts route_global route eco_route eco finish gds views backend check-clock-slew check-clock-slew-fault

cts: $(BUILD_DIR)/cts.odb
route_global: $(BUILD_DIR)/route_global.odb
route: $(BUILD_DIR)/routed.odb
eco_route: $(BUILD_DIR)/eco_routed.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png
views: $(BUILD_DIR)/views/djt.lef
backend: gds views

$(BUILD_DIR)/cts.sha256: $(BUILD_DIR)/placed.odb $(SDC_FILES) flow/common.tcl flow/cts.tcl $(MIRROR_SCRIPT) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(CTS_SETTINGS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha256
	$(call run_stage,cts,$(call MEASURED,cts) $(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl)
	$(if $(MIRROR_SCRIPT),$(call run_stage,mirror_cts,MIRROR_DB=cts $(OPENROAD) -log $(BUILD_DIR)/mirror_cts.log $(MIRROR_SCRIPT)))

$(BUILD_DIR)/route_global.sha256: $(BUILD_DIR)/cts.odb $(SDC_FILES) flow/common.tcl flow/route_global.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS))

$(BUILD_DIR)/route_global.odb: $(BUILD_DIR)/route_global.sha256
	$(call run_stage,route_global,$(call MEASURED,route_global) $(OPENROAD) -log $(BUILD_DIR)/route_global.log \
	  flow/route_global.tcl)

$(BUILD_DIR)/route.sha256: $(BUILD_DIR)/route_global.odb flow/common.tcl flow/route.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(ROUTE_SETTINGS))

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/route.sha256
	$(call run_stage,route,$(call MEASURED,route) $(OPENROAD) -log $(BUILD_DIR)/route.log flow/route.tcl)

$(BUILD_DIR)/eco_route.sha256: $(BUILD_DIR)/routed.odb $(SDC_FILES) flow/common.tcl flow/eco_common.tcl flow/eco_route.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_ROUTE_SETTINGS) \
	  $(FINISH_SETTINGS))

$(BUILD_DIR)/eco_routed.odb: $(BUILD_DIR)/eco_route.sha256
	$(call run_stage,eco_route,$(call MEASURED,eco_route) $(OPENROAD) -log $(BUILD_DIR)/eco_route.log flow/eco_route.tcl)

$(BUILD_DIR)/eco.sha256: $(BUILD_DIR)/eco_routed.odb $(SDC_FILES) flow/common.tcl flow/eco_common.tcl flow/eco.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS) $(FINISH_SETTINGS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sha256
	$(call run_stage,eco,$(call MEASURED,eco) $(OPENROAD) -log $(BUILD_DIR)/eco.log flow/eco.tcl)

$(BUILD_DIR)/finish.sha256: $(BUILD_DIR)/eco.odb $(SDC_FILES) flow/common.tcl flow/finish.tcl $(ACCESS_CLEAR_SCRIPT) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(FINISH_SETTINGS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.sha256
	$(call run_stage,finish,$(call MEASURED,finish) $(OPENROAD) -log $(BUILD_DIR)/finish.log flow/finish.tcl)
	$(if $(ACCESS_CLEAR_SCRIPT),$(call run_stage,clear_access,$(OPENROAD) -log $(BUILD_DIR)/clear_access.log $(ACCESS_CLEAR_SCRIPT)))

$(BUILD_DIR)/gds.sha256: $(BUILD_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(COMMON_SETTINGS) $(GDS_SETTINGS))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sha256
	$(call run_stage,gds,$(call MEASURED,gds) klayout -zz -r flow/gds.py -rd layout_def=$(BUILD_DIR)/final.def \
	  -rd gds=$@ -rd image=$(BUILD_DIR)/final.png)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/views.sha256: $(BUILD_DIR)/final.odb $(SDC_FILES) flow/common.tcl flow/views.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(VIEW_SETTINGS))

# One session a corner, because with both loaded the fast view takes the slow clock-to-output.
$(BUILD_DIR)/views/djt.lef: $(BUILD_DIR)/views.sha256
	@mkdir -p $(@D)
	$(call run_stage,views_$(word 1,$(VIEW_CORNERS)),VIEW_CORNER=$(word 1,$(VIEW_CORNERS)) \
	  $(call MEASURED,views_$(word 1,$(VIEW_CORNERS))) $(OPENROAD) -log $(BUILD_DIR)/views_$(word 1,$(VIEW_CORNERS)).log flow/views.tcl)
	$(call run_stage,views_$(word 2,$(VIEW_CORNERS)),VIEW_CORNER=$(word 2,$(VIEW_CORNERS)) \
	  $(call MEASURED,views_$(word 2,$(VIEW_CORNERS))) $(OPENROAD) -log $(BUILD_DIR)/views_$(word 2,$(VIEW_CORNERS)).log flow/views.tcl)
	$(call run_stage,views_$(word 1,$(VIEW_MODES)),VIEW_CORNER=$(word 1,$(VIEW_CORNERS)) VIEW_MODE=$(word 1,$(VIEW_MODES)) \
	  $(call MEASURED,views_$(word 1,$(VIEW_MODES))) $(OPENROAD) -log $(BUILD_DIR)/views_$(word 1,$(VIEW_MODES)).log flow/views.tcl)
	$(call run_stage,views_$(word 2,$(VIEW_MODES)),VIEW_CORNER=$(word 1,$(VIEW_CORNERS)) VIEW_MODE=$(word 2,$(VIEW_MODES)) \
	  $(call MEASURED,views_$(word 2,$(VIEW_MODES))) $(OPENROAD) -log $(BUILD_DIR)/views_$(word 2,$(VIEW_MODES)).log flow/views.tcl)

# clock-tree slew on the final layout, each corner and mode in a session of its own
CLOCK_SLEW_MODES = func:constraints/djt_func.sdc shift:constraints/djt_shift.sdc

define clock_slew_run
CHECK_ODB=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(firstword $(subst :, ,$(3))) CHECK_SDC=$(lastword $(subst :, ,$(3))) \
  CHECK_LIMIT_PS=$(CLOCK_SLEW_PS) CHECK_SPEF=$(basename $(4)).spef \
  openroad -no_init -exit -threads $(THREADS) scripts/check_clock_slew.tcl \
  > $(4) 2>&1; result=$$?; \
  if grep -q '^clock slew' $(4); then grep '^clock slew' $(4) | tail -21; else tail -5 $(4); fi; [ $$result -eq 0 ]
endef

check-clock-slew: $(BUILD_DIR)/final.odb
	@status=0; \
	$(foreach corner,ss ff,$(foreach mode,$(CLOCK_SLEW_MODES),\
	  { $(call clock_slew_run,$<,$(corner),$(mode),$(BUILD_DIR)/clock_slew_$(corner)_$(firstword $(subst :, ,$(mode))).log); } \
	  || status=1;)) \
	exit $$status

# The check must fail on a copy of the final layout whose busiest leaf clock buffer is swapped for the kit's weakest
# buffer, and fail by naming pins over the limit, not by a crash.
check-clock-slew-fault: $(BUILD_DIR)/final.odb
	@printf '%s\n' 'read_db $<' 'set best {0 NULL}' \
	  'foreach net [[ord::get_db_block] getNets] {' \
	  '  set driver NULL; set sinks 0' \
	  '  foreach iterm [$$net getITerms] {' \
	  '    if {[$$iterm isOutputSignal]} { set driver [$$iterm getInst] }' \
	  '    if {[$$iterm isInputSignal] && [[$$iterm getMTerm] getSigType] eq "CLOCK"} { incr sinks }' \
	  '  }' \
	  '  if {$$driver ne "NULL" && [string match BUF* [[$$driver getMaster] getName]] && $$sinks > [lindex $$best 0]} { set best [list $$sinks $$driver] }' \
	  '}' \
	  'set leaf [lindex $$best 1]' \
	  'puts "clock slew fault: [$$leaf getName] ([[$$leaf getMaster] getName], [lindex $$best 0] clock pins) swapped for BUFx2_ASAP7_75t_L"' \
	  '$$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]' \
	  'write_db $(BUILD_DIR)/clock_slew_fault.odb' > $(BUILD_DIR)/clock_slew_fault.tcl
	@openroad -no_init -exit $(BUILD_DIR)/clock_slew_fault.tcl 2>&1 | grep '^clock slew fault'
	@if $(call clock_slew_run,$(BUILD_DIR)/clock_slew_fault.odb,ss,$(firstword $(CLOCK_SLEW_MODES)),$(BUILD_DIR)/clock_slew_fault.log); then \
	  echo "check-clock-slew-fault: the check passed a weakened clock buffer"; exit 1; fi; \
	if ! grep -qE '[1-9][0-9]* of [0-9]+ clock-tree pins over' $(BUILD_DIR)/clock_slew_fault.log; then \
	  echo "check-clock-slew-fault: the check failed without naming a pin over the limit"; exit 1; fi; \
	echo "check-clock-slew-fault: the check failed on the weakened clock buffer, as it must"
