# spare cells in the base layers of a routed level: the plan, the patch on the routed database, the route of the
# tie nets alone with every other net held as special wiring, the splice, the fill and the comparison

SPARE_SCRIPTS = flow/spare_plan.py flow/spare_regions.py flow/spare_splice.py flow/spare_compare.py \
	flow/spare_eco.tcl flow/spare_route.tcl

# one level: $(1) output folder, $(2) routed DEF, $(3) routed database, $(4) level, $(5) settings of the level
# (design, outline, stage), $(6) spare settings, $(7) macro LEFs, $(8) environment
define spare-stage
$(1)/spares.sha256: $(2) $(3) $(5) $(6) $(7) $(SPARE_SCRIPTS) $(LAYOUT_COMMON) layout-force
	@mkdir -p $(1) && $(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION)' $(SPARE_SCRIPTS) $(LAYOUT_COMMON) \
		$(2) $(3) $(5) $(6) $(7)
$(1)/final.def: $(1)/spares.sha256
	@echo "layout: spares in $(1)"
	@rm -f $$@ $(1)/final.odb
	@$(PYTHON) flow/spare_plan.py --def $(2) --level $(4) --settings $(5) $(6) --macro-lef $(7) --out $(1) \
		> $(1)/spare_plan.log 2>&1 || { tail -n 5 $(1)/spare_plan.log; exit 1; }
	@$(8) LAYOUT_DIR=$(1) SPARE_CONFIG=$(strip $(6)) SPARE_START=$(strip $(3)) SPARE_STEP=patch \
		$$(call layout-recipe,flow/spare_eco.tcl,$(1)/spare_patch.log)
	@$(PYTHON) flow/spare_splice.py hold --patched $(1)/spare_patched.def --settings $(6) \
		--out $(1)/spare_held.def > $(1)/spare_hold.log 2>&1 || { tail -n 5 $(1)/spare_hold.log; exit 1; }
	@$(8) LAYOUT_DIR=$(1) SPARE_CONFIG=$(strip $(6)) $$(call layout-recipe,flow/spare_route.tcl,$(1)/spare_route.log)
	@$(PYTHON) flow/spare_splice.py splice --patched $(1)/spare_patched.def --routed $(1)/spare_routed.def \
		--settings $(6) --out $(1)/spare_spliced.def > $(1)/spare_splice.log 2>&1 \
		|| { tail -n 5 $(1)/spare_splice.log; exit 1; }
	@$(8) LAYOUT_DIR=$(1) SPARE_CONFIG=$(strip $(6)) SPARE_STEP=finish \
		$$(call layout-recipe,flow/spare_eco.tcl,$(1)/spare_finish.log)
	@rm -f $(1)/spare_held.def $(1)/spare_routed.def
	@$(PYTHON) flow/spare_compare.py --start $(2) --final $$@ --settings $(5) $(6) --out $(1)/spare_changes.txt \
		> $(1)/spare_compare.log 2>&1 || { cat $(1)/spare_compare.log; rm -f $$@; exit 1; }
	@grep -h '^spares:' $(1)/spare_plan.log $(1)/spare_patch.log $(1)/spare_hold.log $(1)/spare_route.log \
		$(1)/spare_splice.log $(1)/spare_finish.log $(1)/spare_compare.log | tee $(1)/spare_summary.txt
endef

# the comparison must fail on a copy of the result with one cell moved by a site: $(1) output folder, $(2) routed
# DEF, $(3) settings
define spare-compare-broken
	@mkdir -p $(1)/broken
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r'^( +- \S+ (?!FILLER|TAPCELL)\S+ .*?\+ PLACED \( )(\d+)( \d+ \))', text, re.M); \
		moved = match.group(1) + str(int(match.group(2)) + 54) + match.group(3); \
		open(sys.argv[2], 'w').write(text[:match.start()] + moved + text[match.end():])" \
		$(1)/final.def $(1)/broken/final.def
	@if $(PYTHON) flow/spare_compare.py --start $(2) --final $(1)/broken/final.def --settings $(3) \
			--out $(1)/broken/spare_changes.txt > $(1)/broken/spare_compare.log; then \
		echo "spares compare broken: a moved cell passed the comparison"; exit 1; \
	else grep -m 1 'FAULT' $(1)/broken/spare_compare.log; \
		echo "spares compare broken: a moved cell fails the comparison, as it must"; fi
endef
