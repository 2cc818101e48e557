# the spare-cell groups of the ECO, checked at both levels

.PHONY: spare-check spare-check-broken

SPARE_CHECK_DIR ?= $(BUILD)/spare_check
SPARE_CHECK_PREFIX ?= spare_
SPARE_CHECK_CELL_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# macros and settings of each level
SPARE_CHECK_MACRO_LEFS_partition ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SPARE_CHECK_MACRO_LEFS_top ?= $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef
SPARE_CHECK_SETTINGS_partition ?= $(PARTITION_CONFIG)
SPARE_CHECK_SETTINGS_top ?= $(TOP_CONFIG)

# one level, named by SPARE_CHECK_LEVEL; an empty reach takes the level's own
SPARE_CHECK_DEF ?=
SPARE_CHECK_LEVEL ?= partition
SPARE_CHECK_REACH ?=
SPARE_CHECK_OUT ?= $(SPARE_CHECK_DIR)/$(SPARE_CHECK_LEVEL)

# the boxes whose registers the spare settings let lie farther from a group, each with its reach: $(1) settings
spare-waived = $(shell sed -n 's/^SPARE_WAIVED_REACH *= *//p' $(1) | { read reach; sed -n 's/^SPARE_WAIVED_BOXES *= *//p' $(1) \
	| xargs -r -n 4 | while read box; do echo "--waived $$box $$reach"; done; })
SPARE_CHECK_WAIVED_partition = $(call spare-waived,flow/cwd_partition_spares.cfg)
SPARE_CHECK_WAIVED_top = $(call spare-waived,flow/cwd_top_spares.cfg)

# $(1) level, $(2) reach
spare-check-options = --level $(1) $(if $(strip $(2)),--reach $(2)) --prefix $(SPARE_CHECK_PREFIX) \
	--lef $(SPARE_CHECK_CELL_LEFS) $(SPARE_CHECK_MACRO_LEFS_$(1)) $(SPARE_CHECK_WAIVED_$(1))

# $(1) DEF, $(2) level
spare-check-need = @test -n "$(strip $(1))" || { echo "spare check: no DEF for the $(2) level;" \
	"set SPARE_CHECK_DEF_$(2), or SPARE_CHECK_DEF for spare-check"; exit 1; }

define spare-check-recipe
$(call spare-check-need,$(1),$(2))
@mkdir -p $(4)
$(PYTHON) flow/spare_check.py --def $(1) $(call spare-check-options,$(2),$(3)) \
	--settings $(SPARE_CHECK_SETTINGS_$(2)) --sole-cover --out $(4)
endef

define spare-check-broken-recipe
$(call spare-check-need,$(1),$(2))
@rm -rf $(4)/broken && mkdir -p $(4)/broken
@$(PYTHON) flow/spare_broken.py --def $(1) $(call spare-check-options,$(2),$(3)) --out $(4)/broken

@if $(PYTHON) flow/spare_check.py --def $(4)/broken/cut.def $(call spare-check-options,$(2),$(3)) \
		--settings $(SPARE_CHECK_SETTINGS_$(2)) --out $(4)/broken/cut > $(4)/broken/cut.log 2>&1; then \
	echo "spare check broken ($(2)): a spare input cut from its tie net passed the check"; exit 1; fi
@if grep '^FAIL ' $(4)/broken/cut.log | grep -v '^FAIL untied: '; then \
	echo "spare check broken ($(2)): the copy with a cut input fails for another reason"; exit 1; fi
@grep '^FAIL untied: ' $(4)/broken/cut.log | grep -F -m 1 -f $(4)/broken/cut.expected \
	|| { echo "spare check broken ($(2)): the copy with a cut input fails, but not on the input cut"; \
		tail -n 5 $(4)/broken/cut.log; exit 1; }
@echo "spare check broken ($(2)): a spare input cut from its tie net fails the check, as it must"

@if $(PYTHON) flow/spare_check.py --def $(4)/broken/group.def $(call spare-check-options,$(2),$(3)) \
		--settings $(SPARE_CHECK_SETTINGS_$(2)) --out $(4)/broken/group > $(4)/broken/group.log 2>&1; then \
	echo "spare check broken ($(2)): a group removed passed the check"; exit 1; fi
@if grep '^FAIL ' $(4)/broken/group.log | grep -v '^FAIL reach: '; then \
	echo "spare check broken ($(2)): the copy without a group fails for another reason"; exit 1; fi
@grep '^FAIL reach: ' $(4)/broken/group.log | grep -F -m 1 -f $(4)/broken/group.expected \
	|| { echo "spare check broken ($(2)): the copy without a group fails, but names no register that only it reached"; \
		tail -n 5 $(4)/broken/group.log; exit 1; }
@echo "spare check broken ($(2)): a group removed, the only one within reach of some registers, fails the check, \
	as it must"
endef

spare-check:
	$(call spare-check-recipe,$(SPARE_CHECK_DEF),$(SPARE_CHECK_LEVEL),$(SPARE_CHECK_REACH),$(SPARE_CHECK_OUT))

spare-check-broken: spare-check
	$(call spare-check-broken-recipe,$(SPARE_CHECK_DEF),$(SPARE_CHECK_LEVEL),$(SPARE_CHECK_REACH),$(SPARE_CHECK_OUT))

# each level's pair: $(1) level, $(2) reach in um
define spare-check-level
SPARE_CHECK_DEF_$(1) ?=
SPARE_CHECK_REACH_$(1) ?= $(2)
SPARE_CHECK_OUT_$(1) ?= $$(SPARE_CHECK_DIR)/$(1)
.PHONY: spare-check-$(1) spare-check-broken-$(1)
spare-check-$(1):
	$$(call spare-check-recipe,$$(SPARE_CHECK_DEF_$(1)),$(1),$$(SPARE_CHECK_REACH_$(1)),$$(SPARE_CHECK_OUT_$(1)))
spare-check-broken-$(1): spare-check-$(1)
	$$(call spare-check-broken-recipe,$$(SPARE_CHECK_DEF_$(1)),$(1),$$(SPARE_CHECK_REACH_$(1)),$$(SPARE_CHECK_OUT_$(1)))
endef
$(eval $(call spare-check-level,partition,20))
$(eval $(call spare-check-level,top,25))
