.PHONY: bench bench-partition bist-faults cases xcheck

VERIFY_LOGS = $(BUILD)/verify
SIM_MODELS = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
CASES_TAPS ?= 8

# sources and runs of a design, from designs/NAME.json; a run is a line "name plusargs"
design-sources = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/$(1).json')); \
	print(' '.join(d['files'] + d['bench']['files']))") $(SIM_MODELS)
design-runs = $(PYTHON) -c "import json; [print(a.replace('+', '').replace('=', '-').replace(' ', '_'), a) \
	for a in json.load(open('designs/$(1).json'))['bench']['plusargs']]"
fault-runs = for stuck in 1 0; do for n in $$(seq 0 $(2)); do \
	echo "bist_fault-$$n-stuck$$stuck +test=bist +bist_fault=$$n +bist_stuck=$$stuck"; done; done

# runs the lines on standard input; a run passes when it exits cleanly with BENCH PASS as its last line
# $(1) design, $(2) log folder, $(3) register start
run-lines = { mkdir -p $(2); passed=0; failed=0; \
	while read -r name args; do \
		if $(call sim-run,$(1)_tb,$(call design-sources,$(1)),$(2)/$$name.log,$(3)) \
				&& tail -n 1 $(2)/$$name.log | grep -qx 'BENCH PASS'; then \
			passed=$$((passed + 1)); echo "pass $(1) $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $(1) $$name, log $(2)/$$name.log"; tail -n 4 $(2)/$$name.log; \
		fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; }

bench:
	@$(call design-runs,cwd_top) | $(call run-lines,cwd_top,$(VERIFY_LOGS)/cwd_top,x)

bench-partition:
	@$(call design-runs,cwd_partition) | $(call run-lines,cwd_partition,$(VERIFY_LOGS)/cwd_partition,x)

# a bit stuck at 1, and then one stuck at 0, in each macro in turn must show in exactly its own fail bit
bist-faults:
	@$(call fault-runs,cwd_partition,4) | $(call run-lines,cwd_partition,$(VERIFY_LOGS)/faults_partition,x)
	@$(call fault-runs,cwd_top,39) | $(call run-lines,cwd_top,$(VERIFY_LOGS)/faults_top,x)

# the reset runs from unknown, all-ones and random register states
xcheck:
	@for start in x 1 random; do \
		echo "reset-$$start +test=reset" | $(call run-lines,cwd_partition,$(VERIFY_LOGS)/xcheck_partition,$$start) || exit 1; \
		echo "reset-$$start +test=reset" | $(call run-lines,cwd_top,$(VERIFY_LOGS)/xcheck_top,$$start) || exit 1; \
	done

# the committed cases must be what the generator writes for TAPS = CASES_TAPS
cases:
	@rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --taps $(CASES_TAPS) --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases tests/cases

# scan flush through every port chain of the routed top, with the routed partition in each slot
.PHONY: scan-flush
SCAN_DIR = $(BUILD)/scan
SCAN_TOP_NETLIST ?= $(BUILD)/signoff/top/layout/final.v
SCAN_PARTITION_NETLIST ?= $(BUILD)/signoff/partition/layout/final.v
SCAN_TOP_CHAINS ?= $(BUILD)/cwd_top/layout/6_stitch_chains.rpt
SCAN_PARTITION_CHAINS ?= $(BUILD)/cwd_partition/layout/5_stitch_chains.rpt
SCAN_ADJUST ?=
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(foreach vt,R L SL,$(SCAN_DIR)/cells_$(vt).v)

# run-time copies of the kit's cell models, renamed for each threshold voltage; every flop gets 10 ps from clock
# to output, because the clock tree has no delay in this run and a later leaf would otherwise take the new value
$(SCAN_DIR)/cells_%.v: $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		-e 's/^\([[:space:]]*altos_dff[a-z0-9_]*\) (int_fwire_IQ/\1 #0.01 (int_fwire_IQ/' > $@
	grep -q '#0.01 (int_fwire_IQ' $@

scan-flush: $(SCAN_CELLS)
	$(PYTHON) flow/checks/chain_lengths.py --top $(SCAN_TOP_CHAINS) --partition $(SCAN_PARTITION_CHAINS) \
		--out $(SCAN_DIR)/chain_lengths.hex $(SCAN_ADJUST)
	@args="+lengths=$(SCAN_DIR)/chain_lengths.hex"; \
	if $(call sim-gate-run,cwd_scan_flush_tb,$(SCAN_CELLS) tb/models/fakeram_256x128.sv $(SCAN_PARTITION_NETLIST) \
			$(SCAN_TOP_NETLIST) tb/scan_flush_tb.sv,$(SCAN_DIR)/scan_flush.log) \
			&& tail -n 1 $(SCAN_DIR)/scan_flush.log | grep -qx 'BENCH PASS'; then \
		grep '^chain' $(SCAN_DIR)/scan_flush.log; echo "scan flush: 36 chains pass"; \
	else \
		grep -E '^chain|rror|atal' $(SCAN_DIR)/scan_flush.log | tail -n 50; echo "scan flush: FAIL, log $(SCAN_DIR)/scan_flush.log"; exit 1; \
	fi

# strobe and partial-sum paths measured inside the top, which the sign-off bench cannot reach: on the RTL, and on
# the routed top's netlist with the partitions as RTL; tb/cwd_top_points.sv also holds the frame rule of the
# history clock-gate proofs
.PHONY: latency-paths
PATHS_DIR = $(BUILD)/verify/paths
PATHS_RUNS = latency backtoback bist_skew

# bist_output runs on the RTL only, since the netlist run of bist_skew takes the routed top through the same rises
PATHS_RTL_RUNS = bist_output
PATHS_TOP_NETLIST ?= $(BUILD)/signoff/top/layout/final.v
PATHS_RTL = $(filter-out rtl/cwd_top.sv,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cwd_top.json'))['files']))"))

latency-paths: $(SCAN_CELLS)
	@mkdir -p $(PATHS_DIR); failed=0; \
	for run in $(PATHS_RUNS) $(PATHS_RTL_RUNS); do \
		args="+test=$$run +paths=rtl"; log=$(PATHS_DIR)/rtl_$$run.log; \
		if $(call sim-run,cwd_top_tb,$(call design-sources,cwd_top) tb/cwd_top_points.sv,$$log,x) \
				&& tail -n 1 $$log | grep -qx 'BENCH PASS' && grep -q ', 0 off channel 15' $$log; then \
			echo "pass rtl $$run"; grep '^FIGURE' $$log; \
		else failed=$$((failed + 1)); echo "FAIL rtl $$run, log $$log"; tail -n 4 $$log; fi; \
		case " $(PATHS_RTL_RUNS) " in *" $$run "*) continue;; esac; \
		args="+test=$$run +paths=netlist"; log=$(PATHS_DIR)/netlist_$$run.log; \
		if $(call sim-gate-run,cwd_top_tb,$(SCAN_CELLS) tb/models/fakeram_256x128.sv $(PATHS_RTL) $(PATHS_TOP_NETLIST) \
				tb/cwd_top_tb.sv tb/cwd_top_points.sv,$$log) \
				&& tail -n 1 $$log | grep -qx 'BENCH PASS' && grep -q ', 0 off channel 15' $$log; then \
			echo "pass netlist $$run"; grep '^FIGURE' $$log; \
		else failed=$$((failed + 1)); echo "FAIL netlist $$run, log $$log"; tail -n 4 $$log; fi; \
	done; [ $$failed -eq 0 ]

# the top's run bist_pulse alone (the bench's bist run carries it in CI and the sign-off): tst_bist_en high for 1 to 20
# edges from 0 to 9 edges after the header of a WRITE_COEF that the top admits, with data beats shaped as headers
.PHONY: bist-pulse
bist-pulse:
	@echo "bist_pulse +test=bist_pulse" | $(call run-lines,cwd_top,$(VERIFY_LOGS)/cwd_top,x)

# one run of the top's bench, which eco/mutants.py starts in its copies of a tree
.PHONY: bench-run
bench-run:
	@echo "$(BENCH_RUN) $(BENCH_ARGS)" | $(call run-lines,cwd_top,$(VERIFY_LOGS)/runs,$(BENCH_START))
