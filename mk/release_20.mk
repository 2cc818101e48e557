# release 2.0: the derivative top on release 1.3's partition, placed and routed in release 2.0's tree

# The partition's views and GDS, and the chains report of its base run, are passed in from this build, so that
# release 2.0's tree has no rule that could make any of them again. The tree still synthesizes the partition into
# its own build folder, because the partition's outline names that netlist, but lays out nothing of it.
TOP_20_WORK = $(abspath $(RELEASES))/work_20
TOP_20_LAYOUT = $(TOP_20_WORK)/cwd_top/layout
MAKE_20 = $(MAKE) --no-print-directory -C $(RELEASES)/tree-2.0 BUILD=$(TOP_20_WORK) \
	TOP_BLOCK=$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition PARTITION_LAYOUT=$(RELEASED_PARTITION_LAYOUT) \
	TOP_POWER=signoff/cwd_top_power_21.toml

.PHONY: gds-top-20 synth-top-20
gds-top-20: released-partition tree-2.0
	@$(MAKE_20) gds-top

# the top synthesized in release 2.0's tree, the netlist that its layout and signoff/cwd_top_20.toml take
synth-top-20: tree-2.0
	@$(MAKE_20) synth-top

# release 2.0's sign-off reads the partition from this build's folders, which now hold release 2.5's, so it runs at
# commit 127779a, as make signoff-2.0
