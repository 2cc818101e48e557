# the top after its regions stage: the regions of the specification's table, the die against its goal, channels and
# spine between the partitions' outlines, and every port on its edge in release 1.4's order

.PHONY: check-top-floorplan check-top-floorplan-broken

FLOORPLAN_CHECK_DIR ?= $(BUILD)/floorplan_check
FLOORPLAN_PINS ?= releases/pins-1.4.txt
FLOORPLAN_LIMITS ?= signoff/cwd_top.limits.toml

# the copies that must fail: two strip regions' boxes traded, two output ports' places, and the partitions at
# release 2.1's pitch, whose channels and spine are 2.16 and 1.62 um wider
FLOORPLAN_BROKEN_REGIONS ?= fir wall
FLOORPLAN_BROKEN_PINS ?= dop_i[0] dop_i[1]
FLOORPLAN_BROKEN_WIDER ?= 2.16 1.62

# $(1) facts, $(2) report
floorplan-judge = $(PYTHON) flow/checks/top_regions.py --settings $(TOP_FLOW_CONFIG) $(TOP_22_OUTLINE) \
	--limits $(FLOORPLAN_LIMITS) --pins $(FLOORPLAN_PINS) --facts $(1) > $(2)

# a copy of the facts in which two facts of one kind trade everything after their names, each of which must occur
# exactly once: $(1) kind, $(2) names, $(3) facts, $(4) copy
floorplan-trade = awk -v kind='$(1)' -v names='$(2)' \
	'BEGIN { split(names, pair, " ") } \
	function rest(start, text) { text = ""; for (start = 4; start <= NF; start++) text = text " " $$start; return text } \
	FNR == NR { if ($$1 == "fact" && $$2 == kind && ($$3 == pair[1] || $$3 == pair[2])) { found[$$3]++; value[$$3] = rest() } next } \
	$$1 == "fact" && $$2 == kind && ($$3 == pair[1] || $$3 == pair[2]) { \
		$$0 = "fact " kind " " $$3 value[$$3 == pair[1] ? pair[2] : pair[1]] } \
	{ print } \
	END { if (found[pair[1]] != 1 || found[pair[2]] != 1) { print "no single " kind " fact of " names > "/dev/stderr"; exit 1 } }' \
	$(3) $(3) > $(4)

check-top-floorplan: $(TOP_LAYOUT)/4_regions.def
	@echo "check: floorplan of 4_regions in $(TOP_LAYOUT)"
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	@CHECK_DB=$(TOP_LAYOUT)/4_regions.odb $(TOP_ENV) \
		$(call layout-recipe,flow/checks/layout_facts.tcl,$(FLOORPLAN_CHECK_DIR)/facts.log)
	@$(call floorplan-judge,$(FLOORPLAN_CHECK_DIR)/facts.log,$(FLOORPLAN_CHECK_DIR)/check.txt); \
		status=$$?; cat $(FLOORPLAN_CHECK_DIR)/check.txt; exit $$status

# each copy must fail on its own change alone
check-top-floorplan-broken: check-top-floorplan
	@rm -rf $(FLOORPLAN_CHECK_DIR)/broken && mkdir -p $(FLOORPLAN_CHECK_DIR)/broken
	@$(call floorplan-trade,region,$(FLOORPLAN_BROKEN_REGIONS),$(FLOORPLAN_CHECK_DIR)/facts.log,\
		$(FLOORPLAN_CHECK_DIR)/broken/regions.log)
	@$(call floorplan-trade,pin,$(FLOORPLAN_BROKEN_PINS),$(FLOORPLAN_CHECK_DIR)/facts.log,\
		$(FLOORPLAN_CHECK_DIR)/broken/pins.log)

	@if $(call floorplan-judge,$(FLOORPLAN_CHECK_DIR)/broken/regions.log,$(FLOORPLAN_CHECK_DIR)/broken/regions.txt); then \
		echo "floorplan check broken: the boxes of $(word 1,$(FLOORPLAN_BROKEN_REGIONS)) and $(word 2,$(FLOORPLAN_BROKEN_REGIONS)) traded passed the check"; exit 1; fi
	@if grep '^FAIL' $(FLOORPLAN_CHECK_DIR)/broken/regions.txt | grep -v '^FAIL  strip order '; then \
		echo "floorplan check broken: the copy with traded regions fails for another reason"; exit 1; fi
	@grep '^FAIL  strip order ' $(FLOORPLAN_CHECK_DIR)/broken/regions.txt \
		| grep -F "$(word 1,$(FLOORPLAN_BROKEN_REGIONS))" | grep -F "$(word 2,$(FLOORPLAN_BROKEN_REGIONS))" \
		|| { echo "floorplan check broken: the copy with traded regions fails, but not on their order"; \
			cat $(FLOORPLAN_CHECK_DIR)/broken/regions.txt; exit 1; }
	@echo "floorplan check broken: the boxes of $(word 1,$(FLOORPLAN_BROKEN_REGIONS)) and $(word 2,$(FLOORPLAN_BROKEN_REGIONS)) traded fail the strip order, as they must"

	@if $(call floorplan-judge,$(FLOORPLAN_CHECK_DIR)/broken/pins.log,$(FLOORPLAN_CHECK_DIR)/broken/pins.txt); then \
		echo "floorplan check broken: the places of $(word 1,$(FLOORPLAN_BROKEN_PINS)) and $(word 2,$(FLOORPLAN_BROKEN_PINS)) traded passed the check"; exit 1; fi
	@if grep '^FAIL' $(FLOORPLAN_CHECK_DIR)/broken/pins.txt | grep -v '^FAIL  pin order '; then \
		echo "floorplan check broken: the copy with traded pins fails for another reason"; exit 1; fi
	@grep '^FAIL  pin order ' $(FLOORPLAN_CHECK_DIR)/broken/pins.txt \
		| grep -F "$(word 1,$(FLOORPLAN_BROKEN_PINS))" | grep -F "$(word 2,$(FLOORPLAN_BROKEN_PINS))" \
		|| { echo "floorplan check broken: the copy with traded pins fails, but not on their order"; \
			cat $(FLOORPLAN_CHECK_DIR)/broken/pins.txt; exit 1; }
	@echo "floorplan check broken: the places of $(word 1,$(FLOORPLAN_BROKEN_PINS)) and $(word 2,$(FLOORPLAN_BROKEN_PINS)) traded fail the pin order, as they must"

	@$(PYTHON) flow/checks/move_partitions.py --facts $(FLOORPLAN_CHECK_DIR)/facts.log --wider $(FLOORPLAN_BROKEN_WIDER) \
		--out $(FLOORPLAN_CHECK_DIR)/broken/channels.log
	@if $(call floorplan-judge,$(FLOORPLAN_CHECK_DIR)/broken/channels.log,$(FLOORPLAN_CHECK_DIR)/broken/channels.txt); then \
		echo "floorplan check broken: the partitions at release 2.1's pitch passed the check"; exit 1; fi
	@test $$(grep -c '^FAIL  channel ' $(FLOORPLAN_CHECK_DIR)/broken/channels.txt) -eq 7 \
		|| { echo "floorplan check broken: the partitions at release 2.1's pitch fail, but not on all seven channels"; \
			grep '^FAIL' $(FLOORPLAN_CHECK_DIR)/broken/channels.txt; exit 1; }
	@grep '^FAIL  channel ' $(FLOORPLAN_CHECK_DIR)/broken/channels.txt
	@echo "floorplan check broken: the partitions at release 2.1's pitch fail the channel limit, as they must"

# the same table on the routed top, where every member of a fence is placed
.PHONY: check-top-regions-routed
check-top-regions-routed: check-top-routed
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	@$(call floorplan-judge,$(TOP_LAYOUT)/check_final.log,$(FLOORPLAN_CHECK_DIR)/routed.txt); \
		status=$$?; cat $(FLOORPLAN_CHECK_DIR)/routed.txt; exit $$status
