# build/ may be a link to a cache folder; every result rebuilds from committed files
.DELETE_ON_ERROR:
BUILD ?= build
SIGNOFF ?= signoff
export PYTHON ?= python3

.PHONY: all ci signoff-early signoff-bench tables

all: ci

include tools/tools.mk
-include tools/sim.mk
-include tools/layout.mk
include mk/verify.mk
include mk/capture.mk
include mk/proof.mk
include mk/proof_top.mk
include flow/synth.mk
include flow/layout.mk
include mk/handoff.mk
include mk/releases.mk
include mk/release_20.mk
include mk/release_21.mk
include mk/sram_gate.mk
include mk/checks.mk
include mk/spares.mk
include mk/spare_levels.mk
include mk/spare_check.mk
include mk/revision.mk
include mk/top20.mk
include mk/floorplan_check.mk
include mk/clock_21.mk
include mk/reset_check.mk

# release 1.1's ECO is made only in release 1.0's tree, which names the tree of release 1.1
ifdef ECO_TREE
include mk/eco.mk
endif

# generated constant tables
tables:
	$(PYTHON) model/gen_tables.py $(BUILD)/tables_pkg.sv
	cmp $(BUILD)/tables_pkg.sv rtl/cwd_tables_pkg.sv

# sign-off groups that CI runs on both levels
signoff-bench:
	$(SIGNOFF) run signoff/cwd_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_partition
	$(SIGNOFF) run signoff/cwd_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_top

signoff-early: ci-layout views-partition-13 synth-top
	$(SIGNOFF) run signoff/cwd_partition.toml --early $(PARTITION_LAYOUT)/6_place.def --out $(BUILD)/signoff/early_partition
	$(SIGNOFF) run signoff/cwd_top.toml --early $(TOP_SYNTH)/netlist.v --out $(BUILD)/signoff/early_top

# the partition's last netlist before the clock tree, scan flops included, proved equal to the RTL
.PHONY: equiv-placed
equiv-placed: ci-layout
	$(MAKE) --no-print-directory equiv-partition EQUIV_NETLIST=$(PARTITION_LAYOUT)/6_place.v EQUIV_SCAN=1

# what every change must keep: bench, coverage and mutants, the partition through placement with its checks and the
# equivalence of that netlist, the early sign-off of both levels, the 2.0 top's floorplan and the release sources;
# the checks on routed layouts run in make signoff
ci: tables signoff-bench ci-layout equiv-placed signoff-early release-sources release-sources-broken release-designs \
	check-top-floorplan check-top-floorplan-broken reset-timing reset-timing-broken

# the current release signed off at both levels with the project's own checks; release 2.2's top is built in its
# own tree first, since the top's [frozen] ports and pin order are held against it
.PHONY: signoff signoff-1.1 signoff-1.0
# (SIGNOFF_OPTIONS = --record writes runs/signoff.csv after a change that moves the figures)
SIGNOFF_CORES ?= 12
SIGNOFF_OPTIONS ?=
signoff: gds-top-22 gds-partition-13 views-partition-13 gds-top views-top synth-top
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_25 || status=1; \
	$(SIGNOFF) run signoff/cwd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_25 || status=1; \
	$(MAKE) -k release-checks || status=1; \
	exit $$status

# every earlier release rebuilt from the committed files and held to its released GDS, the ECO stages of releases 1.1
# to 1.4 included, and the comparison seen to fail on a changed GDS; outside make signoff and CI
.PHONY: releases
releases: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-2.0 release-2.1 release-2.2 release-2.5 \
	release-1.0-broken

# releases 1.2 to 2.2 are signed off at commit 127779a (make signoff-1.2 to signoff-2.1, and make signoff for 2.2) and
# release 2.3 at commit 2579073 (make signoff) and release 2.4 at commit 456e071 (make signoff),
# since their sign-off reads the partition from this build's folders, which now hold release 2.5's

# release 1.1: release 1.0's partition under the changed top, with the own checks of that release
signoff-1.1: base-views-partition base-gds-top-eco
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition_10.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_10 || status=1; \
	$(SIGNOFF) run signoff/cwd_top_11.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_11 || status=1; \
	$(MAKE_BASE) -k check-partition-routed eco-checks FLAT_PARTITION_OUT=$(SIGNOFF_RUNS)/partition_10 \
		SCAN_PARTITION_NETLIST=$(SIGNOFF_RUNS)/partition_10/layout/final.v || status=1; \
	exit $$status

# release 1.0 alone: its partition and top, with the project's own checks as at that release
BASE_10_OPTIONS = FLAT_TOP_OUT=$(SIGNOFF_RUNS)/top_10 FLAT_PARTITION_OUT=$(SIGNOFF_RUNS)/partition_10 \
	SCAN_TOP_NETLIST=$(SIGNOFF_RUNS)/top_10/layout/final.v SCAN_PARTITION_NETLIST=$(SIGNOFF_RUNS)/partition_10/layout/final.v \
	PATHS_TOP_NETLIST=$(SIGNOFF_RUNS)/top_10/layout/final.v
signoff-1.0: base-gds-partition base-views-partition base-gds-top
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition_10.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_10 || status=1; \
	$(SIGNOFF) run signoff/cwd_top_10.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_10 || status=1; \
	$(MAKE_BASE) -k check-partition-routed check-top-routed flat-timing scan-flush scan-capture scan-capture-broken xcheck \
		bist-faults proof-history proof-wall latency-paths check-targets $(BASE_10_OPTIONS) || status=1; \
	exit $$status
