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

.PHONY: checks xcheck scan-shift utilization clock-report hold-share spare-cells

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

# Spare clusters, their ties and their reach
spare-cells:
	scripts/spare_cells $(SPARE_DB) $(SPARE_REPORT)

# Layout picture for the README
.PHONY: picture
picture:
	scripts/layout_picture build/flow/final.odb runs/layout.png runs/density.png
