.PHONY: proof-frame proof-bist

# the frame rule that the history proofs assume, proved at the top's partition pins from any register state after a
# reset of the specified length; two controls must break it
PROOF_FRAME_TIMEOUT ?= 300
proof-frame:
	$(PYTHON) proofs/run.py --cases proofs/frame_rule.toml --out $(PROOF_DIR)/frame --timeout $(PROOF_FRAME_TIMEOUT) \
		--jobs $(PROOF_JOBS)

# the memory-test controller's surviving mutants against the specified reset; controls with a one-cycle reset and a
# mutant that the bench catches must differ
PROOF_BIST_TIMEOUT ?= 2400
proof-bist:
	$(PYTHON) proofs/run.py --cases proofs/bist_waiting.toml --out $(PROOF_DIR)/bist --timeout $(PROOF_BIST_TIMEOUT) \
		--jobs $(PROOF_JOBS)
