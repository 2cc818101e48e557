# scan capture through the 40 SRAM collars of the routed top, with the routed partition in each slot; the
# netlists, chain reports and cell models are those of the scan flush in mk/verify.mk
.PHONY: scan-capture scan-capture-broken

CAPTURE_DIR = $(SCAN_DIR)/capture
CAPTURE_ROUNDS ?= 8
CAPTURE_SEED ?= 1
# the collar that scan-capture-broken breaks, in one slot of the top
CAPTURE_BREAK_SLOT ?= 3
CAPTURE_BREAK_COLLAR ?= u_dly2
CAPTURE_BREAK_BIT ?= 0
CAPTURE_FAULTS ?= stuck enable

# chain order and inversions from the netlists' connectivity, checked against the stitch reports
capture-table = $(PYTHON) flow/checks/scan_capture.py table --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
	--top-chains $(SCAN_TOP_CHAINS) --partition-chains $(SCAN_PARTITION_CHAINS) --out $(CAPTURE_DIR)/flops.txt

# $(1) partition netlists, $(2) top netlist, $(3) log; true when the run ends with BENCH PASS
capture-sim = args="+table=$(CAPTURE_DIR)/flops.txt +rounds=$(CAPTURE_ROUNDS) +seed=$(CAPTURE_SEED)"; \
	$(call sim-gate-run,cwd_scan_capture_tb,$(SCAN_CELLS) tb/models/fakeram_256x128.sv $(1) $(2) tb/scan_capture_tb.sv,$(3)) \
	&& tail -n 1 $(3) | grep -qx 'BENCH PASS'

scan-capture: $(SCAN_CELLS)
	@mkdir -p $(CAPTURE_DIR)
	$(capture-table)
	@if $(call capture-sim,$(SCAN_PARTITION_NETLIST),$(SCAN_TOP_NETLIST),$(CAPTURE_DIR)/scan_capture.log); then \
		grep '^collar' $(CAPTURE_DIR)/scan_capture.log; echo "scan capture: 40 collars pass"; \
	else \
		grep -E '^collar|rror|atal' $(CAPTURE_DIR)/scan_capture.log | tail -n 80; \
		echo "scan capture: FAIL, log $(CAPTURE_DIR)/scan_capture.log"; exit 1; \
	fi

# the same run on copies in which one slot holds a partition with a broken collar (see scan_capture.py break);
# passes only when the capture run fails on that collar and on no other
scan-capture-broken: $(SCAN_CELLS)
	@mkdir -p $(CAPTURE_DIR)
	$(capture-table)
	@status=0; expected=u_part$(CAPTURE_BREAK_SLOT).$(CAPTURE_BREAK_COLLAR); \
	for fault in $(CAPTURE_FAULTS); do \
		log=$(CAPTURE_DIR)/broken_$$fault.log; \
		$(PYTHON) flow/checks/scan_capture.py break --fault $$fault --slot $(CAPTURE_BREAK_SLOT) --collar $(CAPTURE_BREAK_COLLAR) \
			--bit $(CAPTURE_BREAK_BIT) --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
			--partition-out $(CAPTURE_DIR)/partition_$$fault.v --top-out $(CAPTURE_DIR)/top_$$fault.v || exit 1; \
		if $(call capture-sim,$(SCAN_PARTITION_NETLIST) $(CAPTURE_DIR)/partition_$$fault.v,$(CAPTURE_DIR)/top_$$fault.v,$$log); then \
			echo "$$fault: the capture run passed with $$expected broken; log $$log"; status=1; continue; \
		fi; \
		collars=$$(grep -c '^collar' $$log); failed=$$(grep '^collar' $$log | grep 'FAIL$$' | awk '{print $$2}' | tr '\n' ' '); \
		grep '^collar' $$log | grep 'FAIL$$'; \
		if [ "$$collars" != 40 ]; then \
			echo "$$fault: the capture run did not judge the 40 collars; log $$log"; status=1; \
		elif [ "$$failed" != "$$expected " ]; then \
			echo "$$fault: the capture run failed on $$failed, not on $$expected alone; log $$log"; status=1; \
		else \
			echo "$$fault: the capture run fails on $$expected alone, as it should"; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan capture broken: every fault found in its collar"; \
	else echo "scan capture broken: FAIL"; fi; exit $$status
