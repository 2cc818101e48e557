# every SRAM clock gate checked against an ungated shadow of its macro, in the benches' runs

.PHONY: sram-gate-check sram-gate-check-broken sram-model-schedule

SRAM_GATE_DIR = $(abspath $(BUILD))/sram_gate
SRAM_GATE_LOGS = $(SRAM_GATE_DIR)/gate_check
SRAM_GATE_BROKEN = $(SRAM_GATE_DIR)/gate_broken
SRAM_GATE_SCHEDULE = $(SRAM_GATE_DIR)/gate_schedule
SRAM_GATE_CHECKER = tb/sram_gate_check.sv
SRAM_GATE_TOP_TESTS = workload bist
SRAM_GATE_BROKEN_RUN = +test=bist
# seconds for one run
SRAM_GATE_LIMIT ?= 1800

# sources from the design descriptions
design-files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
sram-gate-sources = $(call design-sources,cwd_partition) $(SRAM_GATE_CHECKER)

# run lines "kind name plusargs": the partition bench's runs, the capture bench's runs of the partition's sign-off,
# and the top's
sram-gate-list = $(PYTHON) -c "import json, tomllib; \
	partition = json.load(open('designs/cwd_partition.json'))['bench']['plusargs']; \
	extra = tomllib.load(open('$(CHECK_PARTITION_CONFIG)', 'rb'))['extra_bench']; \
	capture = [a for bench in extra if bench['top'] == 'cwd_partition_capture_tb' for a in bench['plusargs']]; \
	top = ['+test=' + test for test in '$(SRAM_GATE_TOP_TESTS)'.split()]; \
	assert partition and capture and top, 'a bench without runs'; \
	[print(kind, kind + '_' + a.replace('+', '').replace('=', '-').replace(' ', '_'), a) \
		for kind, runs in (('partition', partition), ('capture', capture), ('top', top)) for a in runs]"

# a run's verdict is its last line but for the checker's summaries, which come after it, and for the simulator's
# warnings: the capture bench ends on a count of warnings like those it gave at the start
sram-gate-verdict = grep -v -e '^sram gate check: ' -e ': warning: '

# the figures of a log: collars summed up, enabled cycles, missed edges, compared outputs
sram-gate-figures = awk '/^sram gate check: [^ ]*: [0-9]+ cycles, / { collars++; \
	for (i = 5; i < NF; i++) figure[$$(i + 1)] += $$i } \
	END { printf "%d %d %d %d %d\n", collars, figure["enabled,"], figure["missed,"] + figure["opened,"], figure["idle,"], \
		figure["outputs"] }'

sram-gate-check:
	@mkdir -p $(SRAM_GATE_LOGS) && rm -f $(SRAM_GATE_LOGS)/*.log
	@$(sram-gate-list) > $(SRAM_GATE_LOGS)/runs.txt \
		|| { echo "sram gate check: the run list could not be read"; exit 1; }
	@passed=0; failed=0; total=0; \
	while read -r kind name args; do \
		log=$(SRAM_GATE_LOGS)/$$name.log; start=$$(date +%s); \
		case $$kind in \
			partition) expected=5; timeout $(SRAM_GATE_LIMIT) \
				$(call sim-run,cwd_partition_tb,$(sram-gate-sources),$$log,x);; \
			capture) expected=5; timeout $(SRAM_GATE_LIMIT) \
				$(call sim-run,cwd_partition_capture_tb,$(call design-files,cwd_partition) tb/cwd_partition_capture_tb.sv \
					$(SIM_MODELS) $(SRAM_GATE_CHECKER),$$log,x);; \
			top) expected=40; timeout $(SRAM_GATE_LIMIT) \
				$(call sim-run,cwd_top_tb,$(call design-sources,cwd_top) $(SRAM_GATE_CHECKER),$$log,x);; \
		esac; \
		status=$$?; seconds=$$(($$(date +%s) - start)); \
		set -- $$($(sram-gate-figures) $$log); \
		last=$$($(sram-gate-verdict) $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$$1" -eq $$expected ] && [ "$$2" -gt 0 ] \
				&& [ "$$3" -eq 0 ]; then \
			passed=$$((passed + 1)); total=$$((total + $$2)); \
			echo "pass $$name: $$1 collars, $$2 enabled cycles clocked, $$4 idle cycles closed, $$5 outputs compared, $${seconds} s"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL $$name: exit $$status, $$1 of $$expected collars summed up, $$2 enabled cycles, $$3 missed, log $$log"; \
			grep -E '^(ERROR|sram gate check)' $$log | head -n 8; tail -n 2 $$log; \
		fi; \
	done < $(SRAM_GATE_LOGS)/runs.txt; \
	echo "sram gate check: $$passed passed, $$failed failed; $$total enabled cycles checked, logs in $(SRAM_GATE_LOGS)"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# two collars with a broken gate enable, each of which must fail a bench run on the checker's message:
# one enabled by the functional ce alone, which misses every memory-test access, and one always open
SRAM_GATE_BROKEN_VARIANTS = missed opened

sram-gate-check-broken:
	@mkdir -p $(SRAM_GATE_BROKEN) && rm -f $(SRAM_GATE_BROKEN)/*.log
	@failed=0; \
	for variant in $(SRAM_GATE_BROKEN_VARIANTS); do \
		name=$$variant; \
		case $$name in \
			missed) enable="ce"; message="but u_mem.clk did not rise";; \
			opened) enable="1'b1"; message="but u_mem.clk rose";; \
		esac; \
		collar=$(SRAM_GATE_BROKEN)/$$name/cwd_sram_collar.sv; log=$(SRAM_GATE_BROKEN)/$$name.log; mkdir -p $$(dirname $$collar); \
		sed "s/^\( *\.enable *\)(mem_ce),$$/\1($$enable),/" rtl/cwd_sram_collar.sv > $$collar; \
		changed=$$(diff rtl/cwd_sram_collar.sv $$collar | grep -c '^>'); \
		if [ "$$changed" -ne 1 ]; then \
			failed=$$((failed + 1)); echo "FAIL $$name: $$changed lines changed in the collar, not the gate enable alone"; continue; \
		fi; \
		args="$(SRAM_GATE_BROKEN_RUN)"; \
		timeout $(SRAM_GATE_LIMIT) $(call sim-run,cwd_partition_tb,$$(echo $(sram-gate-sources) \
			| sed "s#rtl/cwd_sram_collar.sv#$$collar#"),$$log,x); status=$$?; \
		set -- $$($(sram-gate-figures) $$log); \
		if [ $$status -eq 0 ]; then \
			failed=$$((failed + 1)); echo "FAIL $$name: the run passed with the gate enabled by $$enable; log $$log"; \
		elif [ $$status -eq 124 ] || [ "$$1" -ne 5 ] || ! grep -q "sram gate check: .*$$message" $$log; then \
			failed=$$((failed + 1)); echo "FAIL $$name: the run failed (exit $$status) without the checker's message; log $$log"; \
			tail -n 4 $$log; \
		else \
			echo "pass $$name: the gate enabled by $$enable fails the run, as it should"; \
			grep -m 2 "sram gate check: .*$$message" $$log; \
		fi; \
	done; \
	echo "sram gate broken: $$failed failed, logs in $(SRAM_GATE_BROKEN)"; [ $$failed -eq 0 ]

# the SRAM model behind a gate: a legal delay-line schedule passes and four accesses in a row are reported; the
# model of release 1.1, which counts edges as cycles, reports the legal schedule too
SRAM_SCHEDULE_RUNS = legal burst legal-1.1

sram-model-schedule: tree-1.1
	@mkdir -p $(SRAM_GATE_SCHEDULE) && rm -f $(SRAM_GATE_SCHEDULE)/*.log
	@failed=0; \
	for run in $(SRAM_SCHEDULE_RUNS); do \
		log=$(SRAM_GATE_SCHEDULE)/$$run.log; args="+test=schedule +schedule=$${run%-1.1}"; \
		case $$run in \
			*-1.1) model=$(RELEASES)/tree-1.1/tb/models/fakeram_256x128.sv;; \
			*) model=tb/models/fakeram_256x128.sv;; \
		esac; \
		timeout $(SRAM_GATE_LIMIT) $(call sim-run,fakeram_schedule_tb,$$model tb/models/ICGx1_ASAP7_75t_R.sv \
			tb/fakeram_schedule_tb.sv,$$log,x); status=$$?; \
		reports=$$(grep -c 'fakeram_256x128: ' $$log); \
		if [ $$status -eq 124 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			failed=$$((failed + 1)); echo "FAIL $$run: exit $$status, the bench did not finish cleanly; log $$log"; tail -n 4 $$log; \
		elif [ $$run = legal ] && { [ $$status -ne 0 ] || [ $$reports -ne 0 ]; }; then \
			failed=$$((failed + 1)); echo "FAIL $$run: the legal schedule was reported; log $$log"; grep 'fakeram_256x128: ' $$log; \
		elif [ $$run = legal ]; then \
			echo "pass $$run: no report; $$(grep 'edges of the gated clock' $$log)"; \
		elif [ $$status -eq 0 ] || [ $$reports -ne 1 ] \
				|| ! grep -q 'fakeram_schedule_tb.u_dly0.u_mem enabled in 4 consecutive cycles' $$log; then \
			failed=$$((failed + 1)); echo "FAIL $$run: exit $$status, not the one report of four consecutive cycles; log $$log"; \
			grep 'fakeram_256x128: ' $$log; \
		else \
			case $$run in *-1.1) outcome="the model of release 1.1 reports the legal schedule";; *) outcome="reported";; esac; \
			echo "pass $$run: $$outcome, $$(grep -o 'fakeram_256x128: .*' $$log)"; \
		fi; \
	done; \
	echo "sram model schedule: $$failed failed, logs in $(SRAM_GATE_SCHEDULE)"; [ $$failed -eq 0 ]
