# project checks outside the sign-off command
CHECKS_DIR    := build/checks
CHECKS_ODB    ?= $(BUILD_DIR)/placed.odb
CHECKS_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
OPENROAD_TCL  := openroad -no_init -exit -threads 1

.PHONY: four-state four-state-fault scan-shift scan-shift-fault vt-mix vt-mix-fault

four-state:
	scripts/four_state.sh . $(CHECKS_DIR)/four_state

# The synchronised register port reset is removed from a copy of the RTL, so cfg_ack and cfg_err start unknown.
four-state-fault:
	rm -rf $(CHECKS_DIR)/four_state_fault
	mkdir -p $(CHECKS_DIR)/four_state_fault
	cp -r rtl macros $(CHECKS_DIR)/four_state_fault/
	sed -i 's/if (!cfg_reset_n) begin/if (1'\''b0) begin/' $(CHECKS_DIR)/four_state_fault/rtl/djt_cfg.sv
	! cmp -s rtl/djt_cfg.sv $(CHECKS_DIR)/four_state_fault/rtl/djt_cfg.sv
	@if scripts/four_state.sh $(CHECKS_DIR)/four_state_fault $(CHECKS_DIR)/four_state_fault/work; then \
	  echo "four state fault: FAIL, the check passed without the register port reset"; exit 1; \
	else \
	  echo "four state fault: PASS, the check failed as it should"; \
	fi

scan-shift:
	scripts/scan_shift.sh $(CHECKS_ODB) $(CHECKS_CHAINS) $(CHECKS_DIR)/scan_shift

# Chain 3 loses its last row in a copy of the chain list, so its length is one short.
scan-shift-fault:
	mkdir -p $(CHECKS_DIR)/scan_shift_fault
	awk 'NR == 1 || $$1 != 3 { print; next } { if (held != "") print held; held = $$0 }' $(CHECKS_CHAINS) \
	  > $(CHECKS_DIR)/scan_shift_fault/scan_chains.txt
	@if scripts/scan_shift.sh $(CHECKS_ODB) $(CHECKS_DIR)/scan_shift_fault/scan_chains.txt $(CHECKS_DIR)/scan_shift_fault; then \
	  echo "scan shift fault: FAIL, the check passed with chain 3 one flop short"; exit 1; \
	elif ! grep -q "^scan shift: chain 3 of " $(CHECKS_DIR)/scan_shift_fault/simulation.log; then \
	  echo "scan shift fault: FAIL, the check failed without naming chain 3"; exit 1; \
	else \
	  echo "scan shift fault: PASS, the check failed on chain 3 as it should"; \
	fi

vt-mix:
	CHECK_ODB=$(CHECKS_ODB) $(OPENROAD_TCL) scripts/vt_mix.tcl

# A copy of the database has its RVT cells swapped to SLVT and its buffers and inverters renamed as hold buffers.
vt-mix-fault:
	mkdir -p $(CHECKS_DIR)/vt_mix_fault
	CHECK_ODB=$(CHECKS_ODB) FAULT_ODB=$(CHECKS_DIR)/vt_mix_fault/swapped.odb $(OPENROAD_TCL) tests/cases/vt_mix_fault.tcl
	@CHECK_ODB=$(CHECKS_DIR)/vt_mix_fault/swapped.odb $(OPENROAD_TCL) scripts/vt_mix.tcl \
	  > $(CHECKS_DIR)/vt_mix_fault/vt_mix.log 2>&1; \
	status=$$?; \
	grep -E "^(vt mix|hold buffers):" $(CHECKS_DIR)/vt_mix_fault/vt_mix.log; \
	if [ $$status = 0 ]; then \
	  echo "vt mix fault: FAIL, the check passed on the swapped database"; exit 1; \
	elif grep -q "^vt mix: FAIL, SLVT" $(CHECKS_DIR)/vt_mix_fault/vt_mix.log \
	  && grep -q "^hold buffers: FAIL" $(CHECKS_DIR)/vt_mix_fault/vt_mix.log; then \
	  echo "vt mix fault: PASS, both limits failed as they should"; \
	else \
	  echo "vt mix fault: FAIL, the check failed for another reason"; exit 1; \
	fi
