# Physical flow

FLOW_PROJECT := $(CURDIR)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_RTL_DIR ?= $(FLOW_PROJECT)/rtl
FLOW_LEVELS ?= 2
FLOW_THREADS := 6
FLOW_RTL := $(wildcard $(FLOW_RTL_DIR)/*.sv)

# Keep the synthesis make serial: under make -j its two synthesis targets each start Yosys on the same files.
FLOW_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	FLOW_PROJECT=$(FLOW_PROJECT) FLOW_RTL_DIR=$(FLOW_RTL_DIR) FLOW_LEVELS=$(FLOW_LEVELS) \
	NUM_CORES=$(FLOW_THREADS)
FLOW_ENV := cd $(FLOW_PROJECT) && FLOW_BUILD=$(FLOW_BUILD)
FLOW_OPENROAD := $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl constraints/ife_func.sdc

.PHONY: flow-synth flow-floorplan flow-scan flow-grid flow-global flow-stitch flow-place flow-timing
.PHONY: ci-flow check-modes floorplan-check early clean-flow

flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-scan: $(FLOW_BUILD)/scan.odb
flow-grid: $(FLOW_BUILD)/grid.odb
flow-global: $(FLOW_BUILD)/global.odb
flow-stitch: $(FLOW_BUILD)/stitched.odb
flow-place: $(FLOW_BUILD)/placed.odb
flow-timing: $(FLOW_BUILD)/reports/placed_timing.rpt

# Synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_RTL) flow/config.mk constraints/ife_func.sdc
	@echo "flow: synthesis of $(FLOW_RTL_DIR) at LEVELS=$(FLOW_LEVELS)"
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	cp $(FLOW_BUILD)/orfs/results/ihp-sg13g2/ife/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/ife/base/synth_stat.txt $(FLOW_BUILD)/logs/synth_stat.txt

# Floorplan
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/floorplan.log flow/floorplan.tcl

# Scan flop swap
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/scan_swap.log flow/scan_swap.tcl

# Power grid
$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/scan.odb flow/grid.tcl $(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/grid.log flow/grid.tcl

# Global placement
$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/grid.odb flow/global_place.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/global_place.log flow/global_place.tcl

# Scan stitching
$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/global.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/scan_stitch.log flow/scan_stitch.tcl

# Detailed placement
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/stitched.odb flow/detail_place.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/detail_place.log flow/detail_place.tcl

# Timing after placement
$(FLOW_BUILD)/reports/placed_timing.rpt: $(FLOW_BUILD)/placed.odb flow/report_timing.tcl $(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/report_timing.log flow/report_timing.tcl

# Constraints of both modes on the placed design
check-modes: $(FLOW_BUILD)/placed.odb
	$(FLOW_ENV) FLOW_MODE=func openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/logs/check_func.log flow/check_mode.tcl
	$(FLOW_ENV) FLOW_MODE=shift openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/logs/check_shift.log flow/check_mode.tcl

# Floorplan and scan check
floorplan-check: $(FLOW_BUILD)/placed.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Early sign-off of the placed design
early: $(FLOW_BUILD)/placed.odb
	signoff run signoff/ife.toml --early $(FLOW_BUILD)/placed.odb

# Continuous integration
# Each step runs six threads, so they run one after the other even under make -j.
.NOTPARALLEL: ci-flow
ci-flow: check-modes floorplan-check early

clean-flow:
	rm -rf $(FLOW_BUILD)
