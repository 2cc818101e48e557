# release 2.1: the 2.0 floorplan's top with its clock closed on the sign-off's timing, placed and routed in release
# 2.1's tree on release 1.3's partition, whose views, GDS and chains report are passed in from this build

TOP_21_WORK = $(abspath $(RELEASES))/work_21
TOP_21_LAYOUT = $(TOP_21_WORK)/cwd_top/layout
MAKE_21 = $(MAKE) --no-print-directory -C $(RELEASES)/tree-2.1 BUILD=$(TOP_21_WORK) \
	TOP_BLOCK=$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition PARTITION_LAYOUT=$(RELEASED_PARTITION_LAYOUT) \
	TOP_POWER=signoff/cwd_top_power_21.toml

.PHONY: gds-top-21 synth-top-21 views-top-21
gds-top-21: released-partition tree-2.1
	@$(MAKE_21) gds-top

# the top synthesized in release 2.1's tree, the netlist that its layout and signoff/cwd_top_21.toml take
synth-top-21: tree-2.1
	@$(MAKE_21) synth-top

views-top-21: gds-top-21
	@$(MAKE_21) views-top

# release 2.1's sign-off reads the partition from this build's folders, which now hold release 2.5's, so it runs at
# commit 127779a, as make signoff-2.1
