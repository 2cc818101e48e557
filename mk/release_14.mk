# release 1.4's sign-off: release 1.3's partition under the top with the revision register

# the top synthesized in release 1.4's tree, the netlist that signoff/cwd_top_14.toml names
TOP_14_WORK = $(abspath $(RELEASES))/work_14
.PHONY: synth-top-14
synth-top-14: tree-1.4
	@$(MAKE) --no-print-directory -C $(RELEASES)/tree-1.4 BUILD=$(TOP_14_WORK) synth-top

# both levels signed off, with the project's checks of that release
SPARE_14_CHECKS = check-release-top-14 check-release-top-14-broken spare-check-top-14 spare-check-broken-top-14 \
	revision-goals revision-repeat gds-layers gds-layers-broken
RELEASE_14_CHECKS = CHECK_RELEASE=14 CHECK_SPARES="$(SPARE_13_CHECKS) $(SPARE_14_CHECKS)"
.PHONY: signoff-1.4
signoff-1.4: release-1.4 views-top-14 synth-top-14
	@status=0; \
	$(SIGNOFF) run signoff/cwd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/partition_13 || status=1; \
	$(SIGNOFF) run signoff/cwd_top_14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/top_14 || status=1; \
	$(MAKE) -k release-checks $(RELEASE_14_CHECKS) || status=1; \
	exit $$status
