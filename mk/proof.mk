.PHONY: proof-history

PROOF_DIR = $(BUILD)/proofs
PROOF_JOBS ?= 4
PROOF_TIMEOUT ?= 180
HISTORY_CASES = proofs/history_gates.toml

# history clock-gate mutants against the design: each case is proved or, for a control, shown to differ
proof-history:
	$(PYTHON) proofs/run.py --cases $(HISTORY_CASES) --out $(PROOF_DIR)/history --timeout $(PROOF_TIMEOUT) \
		--jobs $(PROOF_JOBS)

proof-history-%:
	$(PYTHON) proofs/run.py --cases $(HISTORY_CASES) --case $* --out $(PROOF_DIR)/history --timeout $(PROOF_TIMEOUT)
