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
include mk/eco.mk
include mk/release12.mk
include mk/sram_gate.mk

# generated constant tables
tables:
	$(PYTHON) model/gen_tables.py $(BUILD)/tables_pkg.sv
	cmp $(BUILD)/tables_pkg.sv rtl/cwd_tables_pkg.sv

# sign-off groups that CI runs, on release 1.2's partition and its top
signoff-bench: rel12-design
	$(SIGNOFF) run signoff/cwd_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_partition
	$(SIGNOFF) run signoff/cwd_top_12.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_top

signoff-early: ci-layout-12 views-partition-12 synth-top-eco
	$(SIGNOFF) run signoff/cwd_partition.toml --early $(R12_PARTITION_LAYOUT)/6_place.def --out $(BUILD)/signoff/early_partition
	$(SIGNOFF) run signoff/cwd_top_12.toml --early $(BUILD)/cwd_top_eco/synth/netlist.v --out $(BUILD)/signoff/early_top

# placement of the partition with the floorplan and scan checks, and its last netlist, scan flops included, proved
# equal to the RTL
.PHONY: ci-layout-12 equiv-placed
ci-layout-12: rel12-tree
	$(R12_MAKE) ci-layout
equiv-placed: ci-layout-12
	$(R12_MAKE) equiv-partition EQUIV_NETLIST=$(R12_PARTITION_LAYOUT)/6_place.v EQUIV_SCAN=1

ci: tables signoff-bench ci-layout-12 equiv-placed signoff-early abstract-compare abstract-compare-broken \
	sram-gate-check sram-gate-check-broken sram-model-schedule

# every level rebuilt from the committed files: release 1.0, compared with its GDS, the ECO of release 1.1 on its
# routed top, compared with its GDS, and the partition of release 1.2; the new partition and the top with it are
# signed off, and the project's own checks run on both
.PHONY: signoff signoff-1.1 signoff-1.0
# (SIGNOFF_OPTIONS = --record writes runs/signoff.csv after a change that moves the figures)
SIGNOFF_CORES ?= 12
SIGNOFF_OPTIONS ?=
signoff: release-1.0 release-1.1 gds-top-12 views-top-12
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_12 || status=1; \
	$(SIGNOFF) run signoff/cwd_top_12.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_12 || status=1; \
	$(MAKE) -k rel12-checks || status=1; \
	exit $$status

# release 1.1: the partition of release 1.0 and the changed top, with the own checks of that release
signoff-1.1: release-1.0 views-partition gds-top-eco
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition_10.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition || status=1; \
	$(SIGNOFF) run signoff/cwd_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_eco || status=1; \
	$(MAKE) -k check-partition-routed eco-checks || status=1; \
	exit $$status

# release 1.0 alone: the partition and the released top, with the project's own checks as at that release
signoff-1.0: gds-partition views-partition gds-top
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition_10.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition || status=1; \
	$(SIGNOFF) run signoff/cwd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top || status=1; \
	$(MAKE) -k check-partition-routed check-top-routed flat-timing scan-flush scan-capture scan-capture-broken xcheck bist-faults \
		proof-history proof-wall latency-paths check-targets || status=1; \
	exit $$status
