.PHONY: handoff

HANDOFF_DIR ?= $(BUILD)/handoff

# views of one level: $(1) design, $(2) layout folder
# each word is a source and its name in the hand-over, and the mode constraints source the shared file beside them,
# so that file is handed over with them
handoff-level = $(2)/final.gds=$(1)/$(1).gds $(2)/final.v=$(1)/$(1).v $(2)/final.spef=$(1)/$(1).spef \
	$(foreach sdc,$(1) $(1)_func $(1)_shift $(1)_bist,constraints/$(sdc).sdc=$(1)/$(sdc).sdc)

# both levels
HANDOFF_FILES = $(call handoff-level,cwd_partition,$(PARTITION_LAYOUT)) \
	$(PARTITION_LAYOUT)/cwd_partition.lef=cwd_partition/cwd_partition.lef \
	$(foreach corner,ss tt ff,$(PARTITION_LAYOUT)/cwd_partition_$(corner).lib=cwd_partition/cwd_partition_$(corner).lib) \
	$(call handoff-level,cwd_top,$(TOP_LAYOUT))

handoff: gds-partition views-partition gds-top
# every view present and not empty
	@status=0; \
	for pair in $(HANDOFF_FILES); do \
		test -s $${pair%%=*} || { echo "handoff: missing or empty: $${pair%%=*}"; status=1; }; \
	done; \
	exit $$status

# fresh copies
	@rm -rf $(HANDOFF_DIR)/cwd_partition $(HANDOFF_DIR)/cwd_top $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_DIR)/cwd_partition $(HANDOFF_DIR)/cwd_top
	@for pair in $(HANDOFF_FILES); do cp $${pair%%=*} $(HANDOFF_DIR)/$${pair#*=} || exit 1; done

# manifest last, so that a folder without one is known to be incomplete
	@cd $(HANDOFF_DIR) && for pair in $(HANDOFF_FILES); do \
		name=$${pair#*=}; \
		printf '%s  %s  %s\n' $$(sha256sum < $$name | cut -c1-64) $$(wc -c < $$name) $$name; \
	done > MANIFEST.txt
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.txt) files in $(HANDOFF_DIR)"
