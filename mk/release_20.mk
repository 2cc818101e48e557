# release 2.0: the derivative top on release 1.3's partition, placed and routed in release 2.0's tree

# The partition's views and GDS, and the chains report of its base run, are passed in from this build, so that
# release 2.0's tree has no rule that could make any of them again. The tree still synthesizes the partition into
# its own build folder, because the partition's outline names that netlist, but lays out nothing of it.
TOP_20_WORK = $(abspath $(RELEASES))/work_20
TOP_20_LAYOUT = $(TOP_20_WORK)/cwd_top/layout
MAKE_20 = $(MAKE) --no-print-directory -C $(RELEASES)/tree-2.0 BUILD=$(TOP_20_WORK) \
	TOP_BLOCK=$(abspath $(PARTITION_13_LAYOUT))/cwd_partition PARTITION_LAYOUT=$(abspath $(PARTITION_LAYOUT)) \
	TOP_POWER=signoff/cwd_top_power_21.toml

.PHONY: gds-top-20 synth-top-20
gds-top-20: gds-partition-13 views-partition-13 tree-2.0
	@$(MAKE_20) gds-top

# the top synthesized in release 2.0's tree, the netlist that its layout and signoff/cwd_top_20.toml take
synth-top-20: tree-2.0
	@$(MAKE_20) synth-top

# both levels signed off, with the project's checks of that release; the top's own routed and floorplan checks run
# in release 2.0's tree, whose flow settings they judge
RELEASE_20_CHECKS = CHECK_RELEASE=20 CHECK_SPARES="$(SPARE_13_CHECKS) $(SPARE_14_CHECKS)" \
	CHECK_TOP_CHAINS=$(TOP_20_LAYOUT)/6_stitch_chains.rpt CHECK_TARGETS_LAYOUT=$(TOP_20_LAYOUT)
.PHONY: signoff-2.0
signoff-2.0: release-2.0 synth-top-20
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_13 || status=1; \
	$(SIGNOFF) run signoff/cwd_top_20.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_20 || status=1; \
	$(MAKE) -k release-checks $(RELEASE_20_CHECKS) || status=1; \
	$(MAKE_20) -k $(SPARE_20_CHECKS) || status=1; \
	exit $$status
