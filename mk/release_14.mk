# release 1.4's sign-off: release 1.3's partition under the top with the revision register

# the top synthesized in release 1.4's tree, the netlist that signoff/cwd_top_14.toml names
TOP_14_WORK = $(abspath $(RELEASES))/work_14
.PHONY: synth-top-14
synth-top-14: tree-1.4
	@$(MAKE) --no-print-directory -C $(RELEASES)/tree-1.4 BUILD=$(TOP_14_WORK) synth-top

# the project's checks of release 1.4's top
SPARE_14_CHECKS = check-release-top-14 check-release-top-14-broken spare-check-top-14 spare-check-broken-top-14 \
	revision-goals revision-repeat gds-layers gds-layers-broken
# release 1.4's sign-off reads the partition from this build's folders, which now hold release 2.5's, so it runs at
# commit 127779a, as make signoff-1.4
