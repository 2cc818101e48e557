# the project's own checks of a release on its two signed-off layouts: release 2.5's by default, whose partition and
# top are both placed and routed in this tree

CHECK_RELEASE ?= 25
CHECK_PARTITION_OUT ?= $(SIGNOFF_RUNS)/partition_$(if $(filter 14 20 21 22,$(CHECK_RELEASE)),13,$(CHECK_RELEASE))
CHECK_TOP_OUT ?= $(SIGNOFF_RUNS)/top_$(CHECK_RELEASE)
CHECK_PARTITION_LAYOUT ?= $(PARTITION_13_LAYOUT)
CHECK_PARTITION_CONFIG ?= signoff/cwd_partition.toml
CHECK_PARTITION_SPARES ?= $(PARTITION_SPARES)
SPARE_PARTITION_CHECKS = check-release-partition-broken spare-check-partition spare-check-broken-partition spare-frozen \
	spare-compare-broken spare-repeat
SPARE_13_CHECKS = check-release-partition-broken spare-check-partition spare-check-broken-partition \
	spare-check-top spare-check-broken-top spare-frozen spare-compare-broken spare-repeat
SPARE_20_CHECKS = check-top-routed check-top-regions-routed check-top-floorplan check-top-floorplan-broken spare-check-top-20 \
	spare-check-broken-top-20 top-power-sources
CLOCK_21_CHECKS = partition-clock-table clock-correlation-release clock-correlation-broken-release flat-timing-placed-release
CHECK_SPARES ?= $(SPARE_PARTITION_CHECKS) $(SPARE_20_CHECKS) $(CLOCK_21_CHECKS)
CHECK_WORK = $(abspath $(BUILD))/checks_$(CHECK_RELEASE)

# the chains and the top's layout of the release: the derivative's own from 2.0, release 1.1's ECO before
CHECK_TOP_CHAINS = $(if $(filter 20 21 22 23 24 25,$(CHECK_RELEASE)),$(abspath $(TOP_LAYOUT))/6_stitch_chains.rpt,$(TOP_11_LAYOUT)/eco_chains.rpt)
CHECK_TARGETS_LAYOUT = $(if $(filter 20 21 22 23 24 25,$(CHECK_RELEASE)),$(TOP_LAYOUT),$(BASE_TOP_LAYOUT))
CHECK_TARGETS_LEF = $(if $(filter 20 21 22 23 24 25,$(CHECK_RELEASE)),$(TOP_BLOCK).lef,$(PARTITION_LAYOUT)/cwd_partition.lef)

CHECK_FLAT_OPTIONS = FLAT_DIR=$(CHECK_WORK)/flat FLAT_TOP_OUT=$(CHECK_TOP_OUT) FLAT_PARTITION_OUT=$(CHECK_PARTITION_OUT)
CHECK_SCAN_OPTIONS = SCAN_DIR=$(CHECK_WORK)/scan SCAN_TOP_NETLIST=$(CHECK_TOP_OUT)/layout/final.v \
	SCAN_PARTITION_NETLIST=$(CHECK_PARTITION_OUT)/layout/final.v SCAN_TOP_CHAINS=$(CHECK_TOP_CHAINS) \
	SCAN_PARTITION_CHAINS=$(abspath $(PARTITION_LAYOUT))/5_stitch_chains.rpt

RELEASE_CHECKS = check-release-partition abstract-compare abstract-compare-broken sram-clock-arrival flat-timing-release \
	check-targets-release check-targets-broken-release scan-flush-release scan-capture-release scan-capture-broken-release \
	xcheck bist-faults latency-paths-release proof-history proof-wall proof-frame proof-bist sram-gate-check \
	sram-gate-check-broken sram-model-schedule $(CHECK_SPARES)
.PHONY: release-checks $(RELEASE_CHECKS)

release-checks:
	@status=0; $(MAKE) -k $(RELEASE_CHECKS) || status=1; exit $$status

check-release-partition:
	$(call layout-check,$(CHECK_PARTITION_LAYOUT),final,partition,$(PARTITION_ENV) LAYOUT_DIR=$(CHECK_PARTITION_LAYOUT) \
		DESIGN_CONFIG="$(strip $(PARTITION_CONFIG) $(CHECK_PARTITION_SPARES))" CHECK_ROUTED=1,\
		$(PARTITION_CONFIG) $(PARTITION_OUTLINE) $(CHECK_PARTITION_SPARES),$(CHECK_PARTITION_CONFIG),--chains --routed)

# the same check with the spare prefix left out of the settings must fail on the unchained spare flops, as the rule
# for them is there for that reason alone
check-release-partition-broken: check-release-partition
	@mkdir -p $(CHECK_WORK)/unexcluded
	@CHECK_DB=$(CHECK_PARTITION_LAYOUT)/final.odb $(PARTITION_ENV) LAYOUT_DIR=$(CHECK_PARTITION_LAYOUT) CHECK_ROUTED=1 \
		$(call layout-recipe,flow/checks/layout_facts.tcl,$(CHECK_WORK)/unexcluded/facts.log)
	@if $(PYTHON) flow/checks/check_layout.py --level partition --settings $(PARTITION_CONFIG) $(PARTITION_OUTLINE) \
			--signoff $(CHECK_PARTITION_CONFIG) --facts $(CHECK_WORK)/unexcluded/facts.log --chains --routed \
			> $(CHECK_WORK)/unexcluded/check.txt; then \
		echo "layout check broken: the spare flops passed the chain rule without the spare prefix"; exit 1; fi
	@grep '^FAIL' $(CHECK_WORK)/unexcluded/check.txt
	@grep -q '^FAIL.*scan chained' $(CHECK_WORK)/unexcluded/check.txt \
		|| { echo "layout check broken: the check failed, but not on the unchained flops"; exit 1; }
	@echo "layout check broken: without the spare prefix the spare flops fail the chain rule, as they must"

# release 1.3's routed top with its spares: chains through the partitions, channels (a listed miss), wires, fill
# and bumps
check-release-top:
	$(call layout-check,$(TOP_13_LAYOUT),final,top,$(TOP_13_ENV) LAYOUT_DIR=$(TOP_13_LAYOUT) \
		DESIGN_CONFIG="$(TOP_CONFIG) $(TOP_SPARES)" PARTITION_CHAINS=$(RELEASED_PARTITION_LAYOUT)/5_stitch_chains.rpt \
		CHECK_ROUTED=1,$(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG) $(TOP_SPARES),signoff/cwd_top_13.toml,--chains --routed \
		--listed-miss channel)
	$(PYTHON) flow/top_bumps.py --def $(TOP_13_LAYOUT)/final.def --settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
		--check signoff/cwd_top_13.toml

flat-timing-release:
	$(MAKE) --no-print-directory flat-timing $(CHECK_FLAT_OPTIONS)
check-targets-release:
	$(MAKE) --no-print-directory check-targets $(CHECK_FLAT_OPTIONS) TOP_LAYOUT=$(CHECK_TARGETS_LAYOUT) \
		TARGETS_BLOCK_LEF=$(CHECK_TARGETS_LEF)
check-targets-broken-release:
	$(MAKE) --no-print-directory check-targets-broken $(CHECK_FLAT_OPTIONS)
scan-flush-release:
	$(MAKE) --no-print-directory scan-flush $(CHECK_SCAN_OPTIONS)
scan-capture-release:
	$(MAKE) --no-print-directory scan-capture $(CHECK_SCAN_OPTIONS)
scan-capture-broken-release:
	$(MAKE) --no-print-directory scan-capture-broken $(CHECK_SCAN_OPTIONS)
latency-paths-release:
	$(MAKE) --no-print-directory latency-paths SCAN_DIR=$(CHECK_WORK)/scan PATHS_TOP_NETLIST=$(CHECK_TOP_OUT)/layout/final.v

# the new abstract keeps release 1.0's outline, pins, pin order and pin shapes; its obstructions may differ
.PHONY: abstract-compare abstract-compare-broken
abstract-compare: base-views-partition
	@$(MAKE) --no-print-directory $(CHECK_PARTITION_LAYOUT)/cwd_partition.lef
	$(PYTHON) flow/abstract_compare.py --released $(BASE_PARTITION_LAYOUT)/cwd_partition.lef \
		--new $(CHECK_PARTITION_LAYOUT)/cwd_partition.lef

# the comparison must fail on a copy with one pin moved by one track
abstract-compare-broken: abstract-compare
	@mkdir -p $(CHECK_WORK)/broken
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
		pin = text.index('PIN psum_data[0]'); rect = re.compile(r'RECT +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+) '); \
		match = rect.search(text, pin); x1, y1, x2, y2 = (float(value) for value in match.groups()); \
		moved = f'RECT  {x1 + 0.144:.3f} {y1:.3f} {x2 + 0.144:.3f} {y2:.3f} '; \
		open(sys.argv[2], 'w').write(text[:match.start()] + moved + text[match.end():])" \
		$(CHECK_PARTITION_LAYOUT)/cwd_partition.lef $(CHECK_WORK)/broken/cwd_partition.lef
	@if $(PYTHON) flow/abstract_compare.py --released $(BASE_PARTITION_LAYOUT)/cwd_partition.lef \
			--new $(CHECK_WORK)/broken/cwd_partition.lef; then \
		echo "abstract compare broken: a moved pin passed the comparison"; exit 1; \
	else echo "abstract compare broken: a moved pin fails the comparison, as it must"; fi

# the clock's late arrival at each SRAM pin against the registers' mean, at the slow and the fast corner, from the
# partition's sign-off netlist and parasitics
.PHONY: sram-clock-arrival
sram-clock-arrival:
	@mkdir -p $(CHECK_WORK)/arrival
	@for corner in SS FF; do \
		ARRIVAL_CORNER=$$corner ARRIVAL_DIR=$(CHECK_WORK)/arrival ARRIVAL_NETLIST=$(CHECK_PARTITION_OUT)/layout/final.v \
			ARRIVAL_SPEF=$(CHECK_PARTITION_OUT)/parasitics/$$corner.spef ARRIVAL_SDC=constraints/cwd_partition_func.sdc \
			ARRIVAL_SPARE_PREFIX=$(SPARE_CHECK_PREFIX) \
			$(call timing-recipe,flow/sram_arrival.tcl,$(CHECK_WORK)/arrival/$$corner.log) \
			|| { grep -E 'Error|ERROR' $(CHECK_WORK)/arrival/$$corner.log | tail -n 3; exit 1; }; \
		grep -E "^$$corner " $(CHECK_WORK)/arrival/$$corner.log; \
	done | tee $(CHECK_WORK)/arrival/arrival.txt
	@test $$(grep -c 'ahead of the registers' $(CHECK_WORK)/arrival/arrival.txt) -eq 10
	@test $$(grep -c '/ENA: setup slack' $(CHECK_WORK)/arrival/arrival.txt) -eq 10
	@! grep -q -w -i -e inf -e nan $(CHECK_WORK)/arrival/arrival.txt

# the partition's power by group from a sign-off run
POWER_GROUPS_RUN ?= $(CHECK_PARTITION_OUT)
.PHONY: power-groups
power-groups:
	$(PYTHON) flow/power_groups.py --instances $(POWER_GROUPS_RUN)/power/instances.tsv \
		--netlist $(POWER_GROUPS_RUN)/layout/final.v --activity $(POWER_GROUPS_RUN)/activity/activity.tcl
