PROOF_DIR = $(BUILD)/proof

.PHONY: survivor-proof survivor-proof-bad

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
