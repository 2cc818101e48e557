# release 2.1: the 2.0 floorplan's top with its clock closed on the sign-off's timing, placed and routed in release
# 2.1's tree on release 1.3's partition, whose views, GDS and chains report are passed in from this build

TOP_21_WORK = $(abspath $(RELEASES))/work_21
TOP_21_LAYOUT = $(TOP_21_WORK)/cwd_top/layout
MAKE_21 = $(MAKE) --no-print-directory -C $(RELEASES)/tree-2.1 BUILD=$(TOP_21_WORK) \
	TOP_BLOCK=$(abspath $(PARTITION_13_LAYOUT))/cwd_partition PARTITION_LAYOUT=$(abspath $(PARTITION_LAYOUT)) \
	TOP_POWER=signoff/cwd_top_power_21.toml

.PHONY: gds-top-21 synth-top-21 views-top-21
gds-top-21: gds-partition-13 views-partition-13 tree-2.1
	@$(MAKE_21) gds-top

# the top synthesized in release 2.1's tree, the netlist that its layout and signoff/cwd_top_21.toml take
synth-top-21: tree-2.1
	@$(MAKE_21) synth-top

views-top-21: gds-top-21
	@$(MAKE_21) views-top

# both levels signed off, with the project's checks of that release; the checks that read the top's flow settings
# run in release 2.1's tree
RELEASE_21_CHECKS = CHECK_RELEASE=21 CHECK_SPARES="$(SPARE_13_CHECKS) $(SPARE_14_CHECKS)" \
	CHECK_TOP_CHAINS=$(TOP_21_LAYOUT)/6_stitch_chains.rpt CHECK_TARGETS_LAYOUT=$(TOP_21_LAYOUT)
.PHONY: signoff-2.1
signoff-2.1: release-2.1 synth-top-21
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_13 || status=1; \
	$(SIGNOFF) run signoff/cwd_top_21.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_21 || status=1; \
	$(MAKE) -k release-checks $(RELEASE_21_CHECKS) || status=1; \
	$(MAKE_21) -k $(SPARE_20_CHECKS) || status=1; \
	exit $$status
