# Formal proofs

FORMAL_BUILD ?= build/formal

# Run from the repository root, since the SBY file lists its sources from there.
.PHONY: formal
formal:
	@echo "formal: register file and shadow proofs"
	mkdir -p $(FORMAL_BUILD)
	sby -f --prefix $(FORMAL_BUILD)/ife_regs --sequential -j 1 formal/ife_regs.sby
	@echo "formal: row plan proofs, one expected to fail"
	sby -f --prefix $(FORMAL_BUILD)/ife_plan --sequential -j 1 formal/ife_plan.sby
	@echo "formal: every proof and cover passed"
