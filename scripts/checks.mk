# project checks outside the sign-off command
CHECKS_DIR    := build/checks
CHECKS_ODB    ?= $(BUILD_DIR)/placed.odb
CHECKS_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
OPENROAD_TCL  := openroad -no_init -exit -threads 1

.PHONY: four-state four-state-fault scan-shift scan-shift-fault vt-mix vt-mix-fault latency-fault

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

# The testbench is built with the jet-list read to tag word bound one cycle short, so the first tag word
# must trip the assertion. The kit's SRAM model ORs a write into the old word, and the copy here writes
# the whole word as the macro does.
LATENCY_FAULT_DIR ?= $(CHECKS_DIR)/latency_fault
LATENCY_BENCH     ?= tb/djt_tb.sv
LATENCY_DEFINES   ?=

latency-fault:
	rm -rf $(LATENCY_FAULT_DIR)
	mkdir -p $(LATENCY_FAULT_DIR)
	sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v > $(LATENCY_FAULT_DIR)/fakeram7_256x32.v
	grep -q 'mem\[addr_in\] <= (wd_in);' $(LATENCY_FAULT_DIR)/fakeram7_256x32.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -DDJT_TAG_LATENCY=6 $(LATENCY_DEFINES) --top-module djt_tb --Mdir $(LATENCY_FAULT_DIR)/obj -o bench \
	  tests/cases/kit_cells.v $(LATENCY_FAULT_DIR)/fakeram7_256x32.v macros/fakeregfile_64x64.v \
	  $(RTL_FILES) $(LATENCY_BENCH) > $(LATENCY_FAULT_DIR)/build.log 2>&1
	@if $(LATENCY_FAULT_DIR)/obj/bench +test=workload +period_ns=0.889 > $(LATENCY_FAULT_DIR)/simulation.log 2>&1; then \
	  echo "latency fault: FAIL, the testbench passed with the bound at 6 cycles"; exit 1; \
	elif grep -q "jet-list read to tag word took 7 cycles, bound 6" $(LATENCY_FAULT_DIR)/simulation.log; then \
	  grep -m 1 "jet-list read to tag word" $(LATENCY_FAULT_DIR)/simulation.log; \
	  echo "latency fault: PASS, the testbench failed on the bound as it should"; \
	else \
	  tail -5 $(LATENCY_FAULT_DIR)/simulation.log; \
	  echo "latency fault: FAIL, the testbench failed for another reason"; exit 1; \
	fi

# hand-off views read back against the files that sign-off judged
SIGNOFF_CONFIG     ?= signoff/djt.toml
VIEWS_TOLERANCE_PS := 2
VIEWS_FAULT_DIR     = $(CHECKS_DIR)/views_fault

.PHONY: check-views check-views-fault

check-views: $(BUILD_DIR)/views/djt.lef
	@CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) scripts/check_views.sh $(SIGNOFF_CONFIG) $(BUILD_DIR)/views $(CHECKS_DIR)/views

# A copy of the LEF with its first west pin moved to the east edge, a copy of the signed-off GDS without the label of
# the first pin in the pin order, and the FF model read in place of the SS one. The check must fail on each of them.
check-views-fault: $(BUILD_DIR)/views/djt.lef
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)
	klayout -zz -r scripts/check_views_fault.py -rd views=$(BUILD_DIR)/views -rd out=$(VIEWS_FAULT_DIR) \
	  -rd gds=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' \
	  $(SIGNOFF_CONFIG)) | tee $(VIEWS_FAULT_DIR)/faults.txt
	@moved=$$(sed -n 's/^check views fault: moved \(.*\) to the east edge$$/\1/p' $(VIEWS_FAULT_DIR)/faults.txt); \
	dropped=$$(sed -n 's/^check views fault: dropped [1-9][0-9]* labels of \(.*\)$$/\1/p' $(VIEWS_FAULT_DIR)/faults.txt); \
	if [ -z "$$moved" ] || [ -z "$$dropped" ]; then \
	  echo "check views fault: FAIL, the bad copies were not made"; exit 1; fi; \
	if CHECK_LEF=$(VIEWS_FAULT_DIR)/djt.lef CHECK_GDS=$(VIEWS_FAULT_DIR)/djt.gds \
	  CHECK_LIB_$(word 1,$(VIEW_CORNERS))=$(BUILD_DIR)/views/djt_$(word 2,$(VIEW_CORNERS)).lib \
	  CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) scripts/check_views.sh $(SIGNOFF_CONFIG) $(BUILD_DIR)/views \
	  $(VIEWS_FAULT_DIR)/check > $(VIEWS_FAULT_DIR)/check.log 2>&1; then \
	  echo "check views fault: FAIL, the check passed the bad views"; exit 1; fi; \
	grep '^check views: FAIL' $(VIEWS_FAULT_DIR)/check.log | head -8; \
	missed=0; \
	grep -qF "check views: FAIL, $$moved is on the east edge, the plan puts it west" $(VIEWS_FAULT_DIR)/check.log \
	  || { echo "check views fault: FAIL, the moved pin $$moved was not named"; missed=1; }; \
	grep -qF "check views: FAIL, $$dropped has no label in the GDS" $(VIEWS_FAULT_DIR)/check.log \
	  || { echo "check views fault: FAIL, the missing label of $$dropped was not named"; missed=1; }; \
	grep -qE "^check views: FAIL, $(word 1,$(VIEW_CORNERS)) .* over $(VIEWS_TOLERANCE_PS) ps$$" $(VIEWS_FAULT_DIR)/check.log \
	  || { echo "check views fault: FAIL, the $(word 2,$(VIEW_CORNERS)) model passed as the $(word 1,$(VIEW_CORNERS)) one"; missed=1; }; \
	[ $$missed = 0 ] && echo "check views fault: PASS, the check failed on each bad view as it should"

# Digests of the released databases, GDS and views (runs/release_digest.txt, written from the builds of the
# release runs). check-release tells whether a rebuild is the released layout of each release.
RELEASE_DIGEST := runs/release_digest.txt
RELEASE_DIRS    = 1.1=$(BUILD_DIR) 1.2=$(TAG_SUM_DIR) 2.0=$(COMPACT_DIR)

.PHONY: release-digest check-release check-release-fault

release-digest:
	scripts/release_digest.py write $(RELEASE_DIGEST) $(RELEASE_DIRS)

check-release:
	scripts/release_digest.py check $(RELEASE_DIGEST) $(RELEASE_DIRS)

# A copy of release 1.1's build whose GDS has other header dates, which the digest leaves out, and whose pin
# list lacks its last line, is checked against the digests of the build itself: the check must fail on the pin
# list alone.
check-release-fault:
	rm -rf $(CHECKS_DIR)/release_fault
	mkdir -p $(CHECKS_DIR)/release_fault/views
	scripts/release_digest.py write $(CHECKS_DIR)/release_fault.txt 1.1=$(BUILD_DIR)
	ln -s $(abspath $(BUILD_DIR))/final.odb $(CHECKS_DIR)/release_fault/final.odb
	for view in $(BUILD_DIR)/views/*; do ln -s $(abspath $(BUILD_DIR))/views/$$(basename $$view) $(CHECKS_DIR)/release_fault/views/; done
	rm $(CHECKS_DIR)/release_fault/views/djt.pins
	sed '$$d' $(BUILD_DIR)/views/djt.pins > $(CHECKS_DIR)/release_fault/views/djt.pins
	python3 -c 'import sys; d = bytearray(open(sys.argv[1], "rb").read()); d[10:14] = b"\x07\xd0\x00\x01"; \
	  open(sys.argv[2], "wb").write(d)' $(BUILD_DIR)/final.gds $(CHECKS_DIR)/release_fault/final.gds
	! cmp -s $(BUILD_DIR)/final.gds $(CHECKS_DIR)/release_fault/final.gds
	@scripts/release_digest.py check $(CHECKS_DIR)/release_fault.txt 1.1=$(CHECKS_DIR)/release_fault \
	  > $(CHECKS_DIR)/release_fault/check.log 2>&1; \
	status=$$?; \
	grep FAIL $(CHECKS_DIR)/release_fault/check.log; \
	if [ $$status = 0 ]; then \
	  echo "release fault: FAIL, the check passed with a pin list one line short"; exit 1; \
	elif [ "$$(grep -c ' FAIL ' $(CHECKS_DIR)/release_fault/check.log)" = 1 ] \
	  && grep -q 'FAIL 1.1 views/djt.pins:' $(CHECKS_DIR)/release_fault/check.log; then \
	  echo "release fault: PASS, the check failed on the pin list alone, and the GDS's dates were left out"; \
	else \
	  echo "release fault: FAIL, the check failed for another reason"; exit 1; \
	fi
