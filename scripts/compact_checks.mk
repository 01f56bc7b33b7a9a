# project checks on release 2.0's layout
COMPACT_CHECKS     := build/checks/djt_compact
COMPACT_CHECKS_ODB ?= $(COMPACT_DIR)/placed.odb
COMPACT_FINAL      := $(COMPACT_DIR)/final.odb
COMPACT_CONFIG     := signoff/djt_compact.toml
COMPACT_THREADS    := 4

# The plan of release 2.0: 55% starting utilization at 2:1, and a pass-through band 40.23 um deep, held here to
# within a row (0.27 um) either way. The die area's ceiling is a goal of the sign-off configuration, not checked here.
COMPACT_PLAN       := --utilization 55 --aspect 2 --corridor 39.96 40.50
COMPACT_FLOORPLAN  := --odb $(COMPACT_CHECKS_ODB) --floorplan $(COMPACT_DIR)/scan.odb --chains $(COMPACT_DIR)/scan_chains.txt

# The level's build folder is given, because this make exports its own (build/djt), which the level would keep.
COMPACT_LEVEL      := LEVEL=djt_compact BUILD_DIR=$(COMPACT_DIR) CHECKS_DIR=$(COMPACT_CHECKS)

# These targets name no layout file as a prerequisite, so that they never start a stage of the flow. A missing
# database or view fails the check itself.
.PHONY: compact-check-floorplan compact-check-floorplan-fault compact-check-clock-slew compact-check-clock-slew-fault \
        compact-scan-shift compact-scan-shift-fault compact-vt-mix compact-vt-mix-fault compact-four-state \
        compact-latency-fault compact-check-views compact-check-views-fault

compact-check-clock-slew compact-check-clock-slew-fault compact-check-views: THREADS = $(COMPACT_THREADS)

compact-check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py $(COMPACT_FLOORPLAN) $(COMPACT_PLAN)

compact-check-floorplan-fault:
	openroad -python -exit -no_splash scripts/check_floorplan_fault.py $(COMPACT_FLOORPLAN) --out $(COMPACT_CHECKS)/floorplan_fault \
	  --widen 10 $(COMPACT_PLAN)

compact-check-clock-slew:
	@mkdir -p $(COMPACT_CHECKS)
	@status=0; \
	$(foreach corner,ss ff,$(foreach mode,$(CLOCK_SLEW_MODES),\
	  { $(call clock_slew_run,$(COMPACT_FINAL),$(corner),$(mode),$(COMPACT_CHECKS)/clock_slew_$(corner)_$(firstword $(subst :, ,$(mode))).log); } \
	  || status=1;)) \
	exit $$status

# The busiest leaf clock buffer of a copy of the final layout is swapped for the kit's weakest buffer. The check
# must fail by naming pins over the limit, not by a crash.
compact-check-clock-slew-fault:
	@mkdir -p $(COMPACT_CHECKS)/clock_slew_fault
	@rm -f $(COMPACT_CHECKS)/clock_slew_fault/weakened.odb
	@CHECK_ODB=$(COMPACT_FINAL) FAULT_ODB=$(COMPACT_CHECKS)/clock_slew_fault/weakened.odb $(OPENROAD_TCL) \
	  scripts/clock_slew_fault.tcl > $(COMPACT_CHECKS)/clock_slew_fault/weaken.log 2>&1; \
	grep '^clock slew fault' $(COMPACT_CHECKS)/clock_slew_fault/weaken.log; \
	if [ ! -s $(COMPACT_CHECKS)/clock_slew_fault/weakened.odb ]; then \
	  tail -5 $(COMPACT_CHECKS)/clock_slew_fault/weaken.log; echo "clock slew fault: FAIL, no weakened copy was made"; exit 1; \
	fi
	@if $(call clock_slew_run,$(COMPACT_CHECKS)/clock_slew_fault/weakened.odb,ss,$(firstword $(CLOCK_SLEW_MODES)),$(COMPACT_CHECKS)/clock_slew_fault/check.log); then \
	  echo "clock slew fault: FAIL, the check passed a weakened clock buffer"; exit 1; \
	elif ! grep -qE '[1-9][0-9]* of [0-9]+ clock-tree pins over' $(COMPACT_CHECKS)/clock_slew_fault/check.log; then \
	  echo "clock slew fault: FAIL, the check failed without naming a pin over the limit"; exit 1; \
	else \
	  echo "clock slew fault: PASS, the check failed on the weakened clock buffer as it should"; \
	fi

compact-scan-shift:
	@$(MAKE) --no-print-directory $(COMPACT_LEVEL) CHECKS_ODB=$(COMPACT_CHECKS_ODB) scan-shift

compact-scan-shift-fault:
	@$(MAKE) --no-print-directory $(COMPACT_LEVEL) CHECKS_ODB=$(COMPACT_CHECKS_ODB) scan-shift-fault

compact-vt-mix:
	@$(MAKE) --no-print-directory $(COMPACT_LEVEL) CHECKS_ODB=$(COMPACT_CHECKS_ODB) vt-mix

compact-vt-mix-fault:
	@$(MAKE) --no-print-directory $(COMPACT_LEVEL) CHECKS_ODB=$(COMPACT_CHECKS_ODB) vt-mix-fault

# Release 1.2's patched sources are read, not made, because the release 1.2 steps may be stamping them at the
# same time.
compact-four-state:
	@test -f $(TAG_SUM_SRC)/design.json || { echo "four state: FAIL, no patched sources in $(TAG_SUM_SRC)"; exit 1; }
	scripts/four_state.sh $(TAG_SUM_SRC) $(COMPACT_CHECKS)/four_state

compact-latency-fault:
	@test -f $(TAG_SUM_SRC)/design.json || { echo "latency fault: FAIL, no patched sources in $(TAG_SUM_SRC)"; exit 1; }
	@$(MAKE) --no-print-directory $(COMPACT_LEVEL) latency-fault LATENCY_BENCH=$(TAG_SUM_SRC)/tb/djt_tb.sv \
	  LATENCY_DEFINES='-DDJT_CASES=\"$(TAG_SUM_SRC)/tests/cases/\"'

compact-check-views:
	@CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) scripts/check_views.sh $(COMPACT_CONFIG) $(COMPACT_DIR)/views $(COMPACT_CHECKS)/views

# The views are taken as they stand (-o), so that the fault test never starts a stage of the flow.
compact-check-views-fault:
	@$(MAKE) --no-print-directory -o $(COMPACT_DIR)/views/djt.lef $(COMPACT_LEVEL) SIGNOFF_CONFIG=$(COMPACT_CONFIG) check-views-fault
