PROOF_DIR = $(BUILD)/proof

.PHONY: survivor-proof survivor-proof-bad survivor-equiv survivor-equiv-bad
.PHONY: window-proof window-proof-bad

# SURVIVOR 12
# Stands in for the sign-off's proof of mutant survivor 12, which does not end
# within its CPU limit: the register file against a copy whose slice 0 write
# selects have lost their reset, from a power-on reset with every other input
# free and test_mode held at 0.
survivor-proof:
	@python3 scripts/survivor12_proof.py --out $(PROOF_DIR)

# The same proof on a copy whose entry gate enables lose their reset as well
# must fail with a counterexample that reaches an output
survivor-proof-bad:
	@python3 scripts/survivor12_proof.py --bad --out $(PROOF_DIR)

# EQUIVALENCE CHECK OF THE SAME PAIR
# The copy is synthesized first, since the check takes a netlist only
survivor-equiv:
	@$(SURVIVOR_EQUIV) lost $(BUILD_DIR)/proof/equiv_lost $(EQUIV_THREADS) \
	  || { echo "SURVIVOR EQUIV FAIL: the copy was not proved equal"; exit 1; }
	@echo "SURVIVOR EQUIV PASS: the copy is equal to the register file from a reset"

survivor-equiv-bad:
	@$(SURVIVOR_EQUIV) gates $(BUILD_DIR)/proof/equiv_gates $(EQUIV_THREADS); status=$$?; \
	if [ $$status -ne 1 ]; then echo "SURVIVOR EQUIV BAD FAIL: the check did not find the planted copy different (exit $$status)"; exit 1; fi; \
	echo "SURVIVOR EQUIV BAD PASS: the planted copy differs"

# MUTANT 105
# Stands in for the sign-off's proof of mutant 105 of the control draw, which
# does not end within its CPU limit: the code window against a copy with
# '~stale' in load_a held at 1, while the bank starts a window only with no
# fetch in flight, and that rule proved in the acquisition bank.
window-proof:
	@python3 scripts/window_proof.py --out $(PROOF_DIR)

# Planted copies must fail: a window whose A word also takes the B word's
# replies, and a bank that starts the window before its capture has ended
window-proof-bad:
	@python3 scripts/window_proof.py --bad --out $(PROOF_DIR)
