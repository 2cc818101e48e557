# release 2.1's clock figures: the partition's delay from its clock pin to its port registers, the flow's figures
# of a top stage, and their correlation with flat timing
.PHONY: partition-clock-table clock-figures clock-correlation clock-correlation-broken
CLOCK_21_DIR = $(BUILD)/clock_21

# the table, measured once on the partition's sign-off netlist and parasitics
PARTITION_CLOCK_SOURCE ?= $(SIGNOFF_RUNS)/partition_25
PARTITION_CLOCK_RUN ?= run 025
PARTITION_CLOCK_TABLE = flow/partition_clock.tsv
partition-clock-table:
	@mkdir -p $(CLOCK_21_DIR)
	@for corner in SS FF; do \
		name=$$(echo $$corner | tr A-Z a-z); \
		CLOCK_TABLE_CORNER=$$corner CLOCK_TABLE_SOURCE=$(PARTITION_CLOCK_SOURCE) \
			CLOCK_TABLE_REPORT=$(CLOCK_21_DIR)/partition_clock_$$name.txt \
			$(call timing-recipe,flow/partition_clock.tcl,$(CLOCK_21_DIR)/partition_clock_$$name.log) \
			|| { grep -E 'Error|ERROR' $(CLOCK_21_DIR)/partition_clock_$$name.log | tail -n 5; exit 1; }; \
		grep '^slew ' $(CLOCK_21_DIR)/partition_clock_$$name.txt | sed "s/^/$$corner /"; \
	done
	@{ echo "# written by flow/partition_clock.tcl through make partition-clock-table from the partition as" \
			"signed off in $(PARTITION_CLOCK_RUN) (final.v sha256 $$(sha256sum $(PARTITION_CLOCK_SOURCE)/layout/final.v | cut -c 1-16)), times in ps"; \
		printf 'corner\tslew\troot_slew\tregisters\tdelay\tearliest\tlatest\n'; \
		for name in ss ff; do \
			awk -v corner=$$name '$$1 == "slew" { printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n", corner, $$2, $$4, $$6, $$8, $$10, $$12 }' \
				$(CLOCK_21_DIR)/partition_clock_$$name.txt; \
		done; } > $(CLOCK_21_DIR)/partition_clock.tsv
	@test $$(grep -c -E '^(ss|ff)	' $(CLOCK_21_DIR)/partition_clock.tsv) -eq 16 \
		|| { echo "partition clock: $(CLOCK_21_DIR)/partition_clock.tsv holds fewer than 8 slews at each corner"; exit 1; }
	@cmp -s $(CLOCK_21_DIR)/partition_clock.tsv $(PARTITION_CLOCK_TABLE) \
		|| { echo "partition clock: $(PARTITION_CLOCK_TABLE) differs from $(CLOCK_21_DIR)/partition_clock.tsv; copy it after checking"; \
			exit 1; }
	@echo "partition clock: $(PARTITION_CLOCK_TABLE) is what the partition's sign-off gives"

# the flow's figures of one top stage, from a SPEF, from the flow's own extraction of the stage with SPEF=extract,
# or from placement estimates with SPEF empty
STAGE ?= 9_shift
SPEF ?= $(TOP_LAYOUT)/$(STAGE).spef
FIGURES_SUFFIX = $(if $(SPEF),$(if $(filter extract,$(SPEF)),_extracted),_placement)
CLOCK_FIGURES ?= $(CLOCK_21_DIR)/figures_$(STAGE)$(FIGURES_SUFFIX).txt

# the stage settings are gathered afresh each time, since the layout's own copy is rewritten only when a stage runs
clock-figures:
	@mkdir -p $(CLOCK_21_DIR) && cat $(TOP_STAGE_CONFIG) > $(CLOCK_21_DIR)/stage.cfg
	@$(call session-recipe,flow/clock_figures.tcl,$(CLOCK_FIGURES:.txt=.log),$(TOP_ROUTE_ENV) \
		STAGE_CONFIG=$(CLOCK_21_DIR)/stage.cfg FIGURES_STAGE=$(STAGE) FIGURES_SPEF=$(SPEF) \
		FIGURES_EXTRACTION=$(CLOCK_FIGURES:.txt=.spef) FIGURES_REPORT=$(CLOCK_FIGURES) FIGURES_THREADS=$(HANDOFF_THREADS) \
		FIGURES_PORT_REPORT=$(CLOCK_FIGURES:.txt=_ports.txt)) \
		|| { grep -E 'Error|ERROR' $(CLOCK_FIGURES:.txt=.log) | tail -n 5; exit 1; }
	@cat $(CLOCK_FIGURES) $(CLOCK_FIGURES:.txt=_ports.txt)

# flow against flat timing: pin arrivals and the port registers' mean within CLOCK_LIMIT ps at both corners
FLOW ?= $(CLOCK_21_DIR)/figures_9_shift.txt
FLAT_CLOCK_SS ?= $(CLOCK_21_DIR)/flat/func_ss.rpt
FLAT_CLOCK_FF ?= $(CLOCK_21_DIR)/flat/func_ff.rpt
CLOCK_LIMIT ?= 3
clock-correlation:
	@mkdir -p $(CLOCK_21_DIR)
	@$(PYTHON) flow/clock_correlation.py --flow $(FLOW) --flat $(FLAT_CLOCK_SS) $(FLAT_CLOCK_FF) --limit $(CLOCK_LIMIT) \
		> $(CLOCK_21_DIR)/correlation.txt; status=$$?; cat $(CLOCK_21_DIR)/correlation.txt; exit $$status

# the flat figures taken as the flow's must pass; moved by 5 ps at one partition's pin they must fail there alone,
# and without the FF block they must fail too
CLOCK_BROKEN = $(CLOCK_21_DIR)/broken
clock-correlation-broken:
	@rm -rf $(CLOCK_BROKEN) && mkdir -p $(CLOCK_BROKEN)
	@for report in $(FLAT_CLOCK_SS) $(FLAT_CLOCK_FF); do \
		test -f $$report || { echo "clock correlation broken: missing $$report" >&2; exit 1; }; \
		sed -n '/^== clock figures$$/,/^== /p' $$report | grep -v '^=='; \
	done > $(CLOCK_BROKEN)/same.txt
	@$(PYTHON) flow/clock_correlation.py --flow $(CLOCK_BROKEN)/same.txt --flat $(FLAT_CLOCK_SS) $(FLAT_CLOCK_FF) \
		--limit $(CLOCK_LIMIT) > $(CLOCK_BROKEN)/same.log \
		|| { cat $(CLOCK_BROKEN)/same.log; echo "clock correlation broken: the flat figures fail against themselves"; exit 1; }
	@awk '/^clock figures corner / { corner = $$4 } corner == "SS" && $$1 == "pin" && $$2 == "u_part3" { $$4 = sprintf("%.1f", $$4 + 5) } \
		{ print }' $(CLOCK_BROKEN)/same.txt > $(CLOCK_BROKEN)/moved.txt
	@if $(PYTHON) flow/clock_correlation.py --flow $(CLOCK_BROKEN)/moved.txt --flat $(FLAT_CLOCK_SS) $(FLAT_CLOCK_FF) \
			--limit $(CLOCK_LIMIT) > $(CLOCK_BROKEN)/moved.log; then \
		echo "clock correlation broken: u_part3's pin arrival moved by 5 ps passed"; exit 1; fi
	@if grep '^FAIL' $(CLOCK_BROKEN)/moved.log | grep -v '^FAIL SS u_part3 pin arrival'; then \
		echo "clock correlation broken: the moved copy fails for another reason"; exit 1; fi
	@grep '^FAIL SS u_part3 pin arrival' $(CLOCK_BROKEN)/moved.log
	@sed '/^clock figures corner FF/,$$d' $(CLOCK_BROKEN)/same.txt > $(CLOCK_BROKEN)/no_ff.txt
	@if $(PYTHON) flow/clock_correlation.py --flow $(CLOCK_BROKEN)/no_ff.txt --flat $(FLAT_CLOCK_SS) $(FLAT_CLOCK_FF) \
			--limit $(CLOCK_LIMIT) > $(CLOCK_BROKEN)/no_ff.log 2>&1; then \
		echo "clock correlation broken: figures without the FF block passed"; exit 1; fi
	@grep -m 1 'FF' $(CLOCK_BROKEN)/no_ff.log
	@echo "clock correlation broken: a pin moved by 5 ps and a missing corner both fail, as they must"

# the routed top's own figures against the release's flat timing, and the placed top's boundary skew in flat timing
# before routing
.PHONY: clock-correlation-release clock-correlation-broken-release flat-timing-placed-release
clock-correlation-release:
	$(MAKE) --no-print-directory clock-figures STAGE=final SPEF=extract
	$(MAKE) --no-print-directory clock-correlation FLOW=$(CLOCK_21_DIR)/figures_final_extracted.txt \
		FLAT_CLOCK_SS=$(CHECK_WORK)/flat/func_ss.rpt FLAT_CLOCK_FF=$(CHECK_WORK)/flat/func_ff.rpt
clock-correlation-broken-release:
	$(MAKE) --no-print-directory clock-correlation-broken FLAT_CLOCK_SS=$(CHECK_WORK)/flat/func_ss.rpt \
		FLAT_CLOCK_FF=$(CHECK_WORK)/flat/func_ff.rpt
flat-timing-placed-release:
	$(MAKE) --no-print-directory flat-timing-placed FLAT_PLACED_PARTITION_OUT=$(CHECK_PARTITION_OUT)

# the top's clock tree, taps and branches, with the channel between the partition rows stretched under the die.
# final.def is read as it stands and is not a prerequisite, because its rule would run the top's stages again.
.PHONY: clock-picture
CLOCK_PICTURE ?= runs/images/021-clock-tree.png
CLOCK_TREE_SUMMARY ?= $(CLOCK_21_DIR)/clock_tree.txt
clock-picture:
	@test -f $(TOP_LAYOUT)/final.def || { echo "clock picture: no $(TOP_LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(CLOCK_21_DIR) $(dir $(CLOCK_PICTURE))
	$(PYTHON) flow/clock_picture.py --def $(TOP_LAYOUT)/final.def --block-lef $(TOP_BLOCK).lef --width 1600 \
		--out $(CLOCK_PICTURE) --summary $(CLOCK_TREE_SUMMARY)
