diff -ruN a/mk/proof.mk b/mk/proof.mk
--- a/mk/proof.mk
+++ b/mk/proof.mk
@@ -18,11 +18,11 @@
 .PHONY: proof-wall
 proof-wall:
 	@mkdir -p $(PROOF_DIR)/wall
-	@if PROOF_BIT=178:A:5:0 timeout $(PROOF_TIMEOUT) yosys -q -l $(PROOF_DIR)/wall/bit5.log -y proofs/wall_product.py \
+	@if PROOF_BIT=179:A:5:0 timeout $(PROOF_TIMEOUT) yosys -q -l $(PROOF_DIR)/wall/bit5.log -y proofs/wall_product.py \
 			> $(PROOF_DIR)/wall/bit5.out 2>&1 && grep -q '^proved for 3 adders' $(PROOF_DIR)/wall/bit5.out; then \
 		echo "PASS wall product: addend bit 5 is 0 in all three adders, so the stuck-at-0 mutant changes nothing"; \
 	else echo "FAIL wall product: bit 5 not proved, log $(PROOF_DIR)/wall/bit5.log"; exit 1; fi
-	@if PROOF_BIT=178:A:8:0 timeout $(PROOF_TIMEOUT) yosys -q -l $(PROOF_DIR)/wall/bit8.log -y proofs/wall_product.py \
+	@if PROOF_BIT=179:A:8:0 timeout $(PROOF_TIMEOUT) yosys -q -l $(PROOF_DIR)/wall/bit8.log -y proofs/wall_product.py \
 			> $(PROOF_DIR)/wall/bit8.out 2>&1; then \
 		echo "FAIL wall product: the control, addend bit 8, was proved 0"; exit 1; \
 	elif grep -q 'model found: FAIL' $(PROOF_DIR)/wall/bit8.log; then \
