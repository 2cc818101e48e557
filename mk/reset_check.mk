# rst_n in scan mode: the synthesized top at FF with the shift constraints must time the path from the pin to the
# distribution register both ways, and a copy of the constraints with the functional modes' hold false path on
# rst_n must fail

.PHONY: reset-timing reset-timing-broken

RESET_CHECK_DIR ?= $(BUILD)/reset_check
RESET_CHECK_ENV = RESET_NETLIST=$(TOP_NETLIST) RESET_BLOCK_LIB=$(TOP_BLOCK)_ff.lib RESET_CORNER=FF

reset-timing: synth-top views-partition-13
	@rm -rf $(RESET_CHECK_DIR) && mkdir -p $(RESET_CHECK_DIR)
	@$(RESET_CHECK_ENV) RESET_SDC=constraints/cwd_top_shift.sdc RESET_REPORT=$(RESET_CHECK_DIR)/shift_ff.rpt \
		$(call timing-recipe,flow/checks/reset_timing.tcl,$(RESET_CHECK_DIR)/shift_ff.log) \
		|| { grep -E 'reset timing|Error' $(RESET_CHECK_DIR)/shift_ff.log; exit 1; }
	@grep '^reset timing' $(RESET_CHECK_DIR)/shift_ff.log

reset-timing-broken: reset-timing
	@mkdir -p $(RESET_CHECK_DIR)/broken
	@cp constraints/cwd_top.sdc $(RESET_CHECK_DIR)/broken/
	@{ cat constraints/cwd_top_shift.sdc; echo 'set_false_path -hold -from [get_ports rst_n]'; } \
		> $(RESET_CHECK_DIR)/broken/cwd_top_shift.sdc
	@if $(RESET_CHECK_ENV) RESET_SDC=$(RESET_CHECK_DIR)/broken/cwd_top_shift.sdc \
		RESET_REPORT=$(RESET_CHECK_DIR)/broken/shift_ff.rpt \
		$(call timing-recipe,flow/checks/reset_timing.tcl,$(RESET_CHECK_DIR)/broken/shift_ff.log); then \
		echo "reset timing broken: rst_n with a hold false path passed in scan mode"; exit 1; fi
	@grep -q '^reset timing: no hold check' $(RESET_CHECK_DIR)/broken/shift_ff.log \
		|| { echo "reset timing broken: the copy fails, but not on the missing hold check"; \
			tail -n 5 $(RESET_CHECK_DIR)/broken/shift_ff.log; exit 1; }
	@if grep -q '^reset timing: no setup check' $(RESET_CHECK_DIR)/broken/shift_ff.log; then \
		echo "reset timing broken: the copy loses its setup check as well"; exit 1; fi
	@echo "reset timing broken: a hold false path on rst_n fails in scan mode, as it must"
