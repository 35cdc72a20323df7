PROOF_DIR = $(BUILD)/mutants-top-proof

.PHONY: mutants-top-proof mutants-top-proof-bad

# survivors of the top's mutant draw that change no output, proven on their own modules
mutants-top-proof:
	$(PYTHON) checks/mutant_proof.py 0 3 5 14 --work $(PROOF_DIR)

# word_data[57] inverted where body_data reads it must be found
mutants-top-proof-bad:
	@mkdir -p $(PROOF_DIR)
	@if $(PYTHON) checks/mutant_proof.py 14-read --work $(PROOF_DIR)/bad > $(PROOF_DIR)/bad.log 2>&1; then \
	  echo "mutants-top-proof: not caught"; exit 1; fi
	@if grep -q "FAIL an output differs" $(PROOF_DIR)/bad.log; then echo "mutants-top-proof: caught: $$(cat $(PROOF_DIR)/bad.log)"; \
	  else echo "mutants-top-proof: failed for another reason"; cat $(PROOF_DIR)/bad.log; exit 1; fi
