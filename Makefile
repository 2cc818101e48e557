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

# generated constant tables
tables:
	$(PYTHON) model/gen_tables.py $(BUILD)/tables_pkg.sv
	cmp $(BUILD)/tables_pkg.sv rtl/cwd_tables_pkg.sv

# sign-off groups that CI runs
signoff-bench: eco-design
	$(SIGNOFF) run signoff/cwd_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_partition
	$(SIGNOFF) run signoff/cwd_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/cwd_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench_top_eco

signoff-early: ci-layout views-partition synth-top
	$(SIGNOFF) run signoff/cwd_partition.toml --early $(BUILD)/cwd_partition/layout/6_place.def --out $(BUILD)/signoff/early_partition
	$(SIGNOFF) run signoff/cwd_top.toml --early $(BUILD)/cwd_top/synth/netlist.v --out $(BUILD)/signoff/early_top

# the last netlist of the CI flow, with its scan flops, is proved equal to the RTL
equiv-placed: ci-layout
	$(MAKE) equiv-partition EQUIV_NETLIST=$(BUILD)/cwd_partition/layout/6_place.v EQUIV_SCAN=1

ci: tables signoff-bench ci-layout equiv-placed signoff-early proof-history proof-wall proof-frame proof-bist

# every level rebuilt from the committed files: release 1.0, compared with its GDS, then the ECO of release 1.1 on
# its routed top; the partition and the changed top are signed off, and the project's own checks run on both
.PHONY: signoff signoff-1.0
# (SIGNOFF_OPTIONS = --record writes runs/signoff.csv after a change that moves the figures)
SIGNOFF_CORES ?= 12
SIGNOFF_OPTIONS ?=
signoff: release-1.0 views-partition gds-top-eco
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition || status=1; \
	$(SIGNOFF) run signoff/cwd_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_eco || status=1; \
	$(MAKE) -k check-partition-routed eco-checks || status=1; \
	exit $$status

# release 1.0 alone: the partition and the released top, with the project's own checks as at that release
signoff-1.0: gds-partition views-partition gds-top
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition || status=1; \
	$(SIGNOFF) run signoff/cwd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top || status=1; \
	$(MAKE) -k check-partition-routed check-top-routed flat-timing scan-flush scan-capture scan-capture-broken xcheck bist-faults \
		proof-history proof-wall latency-paths check-targets || status=1; \
	exit $$status
