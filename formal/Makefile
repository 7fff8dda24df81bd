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
	@echo "formal: weight port proof"
	sby -f --prefix $(FORMAL_BUILD)/ife_port --sequential -j 1 formal/ife_port.sby proof
	@echo "formal: every proof and cover passed"

# Weight port cover and the unpaired case, which must fail, outside CI
# Both need 106 cycles from reset and take about 25 minutes together.
.PHONY: formal-reach
formal-reach:
	mkdir -p $(FORMAL_BUILD)
	@echo "formal: weight port cover and unpaired case"
	sby -f --prefix $(FORMAL_BUILD)/ife_port --sequential -j 1 formal/ife_port.sby cover unpaired
	@echo "formal: cover reached and the unpaired case failed as expected"
