# Project checks

XCHECK_NETLIST ?= build/flow/synth.v
SCAN_DB ?= build/flow/placed.odb
UTILIZATION_DB ?= build/ife/final.odb
UTILIZATION_FROZEN ?= 1
CLOCK_DB ?= build/ife/final.odb
CLOCK_SPEF_SLOW ?= build/signoff/ife/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_FAST ?= build/signoff/ife/parasitics/fast_1p32V_m40C.spef
CLOCK_SDC_PREFIX ?= constraints/ife
HOLD_DB ?= build/ife_revb/final.odb
HOLD_BEFORE ?=
SPARE_DB ?= build/flow/final.odb
SPARE_REPORT ?= build/checks/spare_cells/spare_cells.rpt
SPARE_SOURCE ?=
PATCH_BASE ?= build/flow/final.odb
PATCH_DB ?= build/a1/final.odb
PATCH_RECORD ?= $(dir $(PATCH_DB))patch.json
PATCH_REPORT ?= build/checks/patch_guard/patch_guard.rpt
FAULT_BASE ?= build/flow/final.odb
ANTENNA_GDS ?= build/flow/final.gds
ANTENNA_DEF ?= $(basename $(ANTENNA_GDS)).def
ANTENNA_WORK ?= build/checks/antenna/ife
LEVELS3_MUTANT_WORK := build/checks/levels3_mutant

.PHONY: checks xcheck scan-shift utilization clock-report hold-share spare-cells patch-guard
.PHONY: patch-guard-fault eco-spare-guard-fault spare-patch-test hold-share-fault spef-opens-test
.PHONY: antenna-strict antenna-strict-test levels3 levels3-mutant

checks: xcheck scan-shift utilization clock-report hold-share spare-cells

# Unknown outputs after reset, on the RTL or a netlist
xcheck:
	scripts/xcheck $(XCHECK_NETLIST)

# Shift through every chain
scan-shift:
	scripts/scan_shift $(SCAN_DB)

# Utilization of the frozen outline
utilization:
	UTILIZATION_FROZEN=$(UTILIZATION_FROZEN) scripts/utilization $(UTILIZATION_DB)

# Insertion, skew, SRAM clock advance and clock slew
clock-report:
	scripts/clock_report $(CLOCK_DB) $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST) $(CLOCK_SDC_PREFIX)

# Hold buffer share of rev B
hold-share:
	scripts/hold_share $(HOLD_DB) $(HOLD_BEFORE)

# Hold share on rev B with a limit between the ECO's own share and the total, which passes only when the check fails
# A check that counted the ECO's cells alone would pass at 0.2%. Run after make signoff.
HOLD_FAULT_LIMIT ?= 0.2
hold-share-fault:
	@if HOLD_LIMIT=$(HOLD_FAULT_LIMIT) scripts/hold_share $(ECO_BUILD)/final.odb $(ECO_START); then \
	  echo "hold-share-fault: FAIL: the check passed under a limit of $(HOLD_FAULT_LIMIT)%"; exit 1; \
	else \
	  echo "hold-share-fault: PASS: the check failed under a limit of $(HOLD_FAULT_LIMIT)%, as it must"; \
	fi

# Spare clusters, their ties, their use and their reach
spare-cells:
	SPARE_SOURCE="$(SPARE_SOURCE)" scripts/spare_cells $(SPARE_DB) $(SPARE_REPORT)

# Metal-only patch against its base database
patch-guard:
	scripts/patch_guard $(PATCH_BASE) $(PATCH_DB) $(PATCH_RECORD) $(PATCH_REPORT)

# Checks on bad inputs, from a copy of rev A's routed database
# Each target passes only when the check under test fails on its bad input.
patch-guard-fault:
	tests/patch_guard/run $(FAULT_BASE)

eco-spare-guard-fault:
	tests/eco_spare_guard/run $(FAULT_BASE)

spare-patch-test:
	tests/spare_patch/run $(FAULT_BASE)

# The extraction check on a net with a pin apart, an empty file and a whole net
spef-opens-test:
	tests/spef_opens/run

# Antenna faults in the final GDS, by the kit's antenna deck in its strict form (over half an hour)
antenna-strict:
	scripts/antenna_strict $(ANTENNA_GDS) $(ANTENNA_DEF) $(ANTENNA_WORK)

# The strict antenna check on small layouts: one that passes and two that must fail
antenna-strict-test:
	tests/antenna_strict/run

# The testbench's runs with the engine at LEVELS = 3
levels3:
	scripts/levels3_bench

# The LEVELS = 3 bench on a bad RTL, which passes only when the bench fails
# The level-1 band's odd-row flag inverted (ife_plan.sv) changes only LEVELS = 3, which sign-off's bench does not
# build. A copy of the RTL with the flag inverted goes to the build folder.
levels3-mutant:
	rm -rf $(LEVELS3_MUTANT_WORK)/rtl
	mkdir -p $(LEVELS3_MUTANT_WORK)
	cp -r rtl $(LEVELS3_MUTANT_WORK)/rtl
	sed -i 's/next.band1.odd   = (y % 4 == 0);/next.band1.odd   = (y % 4 != 0);/' $(LEVELS3_MUTANT_WORK)/rtl/ife_plan.sv
	! cmp -s rtl/ife_plan.sv $(LEVELS3_MUTANT_WORK)/rtl/ife_plan.sv || { echo "levels3-mutant: the flag's line is not in rtl/ife_plan.sv"; exit 1; }
	scripts/levels3_bench --rtl $(LEVELS3_MUTANT_WORK)/rtl --work $(LEVELS3_MUTANT_WORK) --expect-fail \
		"+test=random +seed=1"

# Layout picture for the README
.PHONY: picture
picture:
	scripts/layout_picture build/flow/final.odb runs/layout.png runs/density.png
