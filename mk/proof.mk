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

# the wall filter's product addend bit 5 that survived the mutant draw is 0 for every input; bit 8 is the control
# that must fail
.PHONY: proof-wall
proof-wall:
	@mkdir -p $(PROOF_DIR)/wall
	@if PROOF_BIT=179:A:5:0 timeout $(PROOF_TIMEOUT) yosys -q -l $(PROOF_DIR)/wall/bit5.log -y proofs/wall_product.py \
			> $(PROOF_DIR)/wall/bit5.out 2>&1 && grep -q '^proved for 3 adders' $(PROOF_DIR)/wall/bit5.out; then \
		echo "PASS wall product: addend bit 5 is 0 in all three adders, so the stuck-at-0 mutant changes nothing"; \
	else echo "FAIL wall product: bit 5 not proved, log $(PROOF_DIR)/wall/bit5.log"; exit 1; fi
	@if PROOF_BIT=179:A:8:0 timeout $(PROOF_TIMEOUT) yosys -q -l $(PROOF_DIR)/wall/bit8.log -y proofs/wall_product.py \
			> $(PROOF_DIR)/wall/bit8.out 2>&1; then \
		echo "FAIL wall product: the control, addend bit 8, was proved 0"; exit 1; \
	elif grep -q 'model found: FAIL' $(PROOF_DIR)/wall/bit8.log; then \
		echo "PASS wall product: the control, addend bit 8, differs as it must"; \
	else echo "FAIL wall product: the control ended without a counterexample, log $(PROOF_DIR)/wall/bit8.log"; exit 1; fi
