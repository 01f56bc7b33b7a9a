# clock trees
CLOCK_SLEW_PS           := 60
CLOCK_BUILD_SLEW_PS     := 48
CLOCK_WIRE_LAYER        := M5
CTS_BUFFERS             := BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER         := BUFx24_ASAP7_75t_L
CTS_TREE_BUFFER         := BUFx24_ASAP7_75t_L
CTS_CLUSTER_SIZE        := 30
CTS_CLUSTER_DIAMETER    := 20
CTS_BUFFER_DISTANCE     := 30
CTS_GATE_CLUSTER_SIZE   := 4
CTS_GATE_CLUSTER_DIAMETER := 20
CLOCK_GATE_CELLS        := $(foreach size,1 2 3 4 5,ICGx$(size)_ASAP7_75t_L)
CLOCK_TREE_SIZES        := $(foreach size,4 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
CLOCK_REPAIR_PASSES     := 4
PORT_REGISTER_PORTS     := trk_* jet_* tag_* pf_in_* pf_out_*
PORT_REGISTER_WINDOW_PS := 44
PORT_REGISTER_GUARD_PS  := 12
PORT_REGISTER_MOVE_ROUNDS := 2
EARLY_REGISTERS         := u_cfg.beam_*
MACRO_CLOCK_EARLY_PS    := 40
MACRO_CLOCK_BUFFER      := BUFx16f_ASAP7_75t_L
SETUP_MARGIN_PS         := 0
HOLD_MARGIN_PS          := 10
HOLD_BUFFER_PERCENT     := 15
HOLD_CELLS              := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

CTS_SETTINGS            := CLOCK_SLEW_PS CLOCK_BUILD_SLEW_PS CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_TREE_BUFFER CTS_CLUSTER_SIZE \
                           CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER \
                           CLOCK_GATE_CELLS CLOCK_TREE_SIZES CLOCK_REPAIR_PASSES PORT_REGISTER_PORTS PORT_REGISTER_WINDOW_PS \
                           PORT_REGISTER_GUARD_PS PORT_REGISTER_MOVE_ROUNDS EARLY_REGISTERS MACRO_CLOCK_EARLY_PS MACRO_CLOCK_BUFFER \
                           SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT HOLD_CELLS

# routing
ROUTE_SIGNAL_LAYERS     := M2-M7
ROUTE_CLOCK_LAYERS      := M4-M7
ROUTE_ADJUSTMENT        := 0.25
CONGESTION_ITERATIONS   := 10
OVERFLOW_LIMIT          := 500
ROUTE_SLEW_MARGIN_PS    := 8
SETUP_LIMIT_PS          := -150
ROUTE_ITERATIONS        := 8

GLOBAL_ROUTE_SETTINGS   := ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_ADJUSTMENT CONGESTION_ITERATIONS OVERFLOW_LIMIT \
                           ROUTE_SLEW_MARGIN_PS \
                           SETUP_LIMIT_PS
ROUTE_SETTINGS          := ROUTE_SIGNAL_LAYERS ROUTE_ITERATIONS

# engineering change on the routed layout: nets split and routed again, then cells swapped for their Vt twins
ECO_SPLIT_SLEW_PS       := 315
ECO_SPLIT_BUFFER        := BUFx4f_ASAP7_75t_SL
ECO_ROUTE_ROUNDS        := 2
ECO_SLEW_MARGIN_PS      := 5
ECO_DATA_SLEW_PS        := 310
ECO_PATHS               := 500
ECO_SETUP_MARGIN_PS     := 2
ECO_HOLD_MARGIN_PS      := 1
ECO_HOLD_SETUP_GUARD_PS := 30

ECO_ROUTE_SETTINGS      := ECO_SPLIT_SLEW_PS ECO_SPLIT_BUFFER ECO_ROUTE_ROUNDS
ECO_SETTINGS            := ECO_SLEW_MARGIN_PS ECO_DATA_SLEW_PS ECO_PATHS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_SETUP_GUARD_PS

# finishing and views
FILL_CELLS              := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES               := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_MAP_TECH          := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS                := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLACK_BOXES         := fakeram.* fakeregfile.*
VIEW_CORNERS            := ss ff
VIEW_MODES              := func shift

FINISH_SETTINGS         := FILL_CELLS RCX_RULES
GDS_SETTINGS            := LAYER_MAP_TECH CELL_GDS GDS_BLACK_BOXES
VIEW_SETTINGS           := VIEW_CORNERS VIEW_MODES

export $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINISH_SETTINGS) $(GDS_SETTINGS) $(VIEW_SETTINGS)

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

$(BUILD_DIR)/cts.sha256: $(BUILD_DIR)/placed.odb $(SDC_FILES) flow/common.tcl flow/cts.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(CTS_SETTINGS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha256
	$(call run_stage,cts,$(call MEASURED,cts) $(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl)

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

$(BUILD_DIR)/finish.sha256: $(BUILD_DIR)/eco.odb $(SDC_FILES) flow/common.tcl flow/finish.tcl FORCE
	$(call stamp,$(COMMON_SETTINGS) $(FINISH_SETTINGS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.sha256
	$(call run_stage,finish,$(call MEASURED,finish) $(OPENROAD) -log $(BUILD_DIR)/finish.log flow/finish.tcl)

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
