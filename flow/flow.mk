# Physical flow

FLOW_PROJECT := $(CURDIR)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_RTL_DIR ?= $(FLOW_PROJECT)/rtl
FLOW_LEVELS ?= 2
FLOW_THREADS := 8
FLOW_RTL := $(wildcard $(FLOW_RTL_DIR)/*.sv)

# Keep the synthesis make serial: under make -j its two synthesis targets each start Yosys on the same files.
FLOW_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	FLOW_PROJECT=$(FLOW_PROJECT) FLOW_RTL_DIR=$(FLOW_RTL_DIR) FLOW_LEVELS=$(FLOW_LEVELS) \
	NUM_CORES=$(FLOW_THREADS)
FLOW_ENV := cd $(FLOW_PROJECT) && FLOW_BUILD=$(FLOW_BUILD)
FLOW_OPENROAD := $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl constraints/ife_func.sdc

.PHONY: flow-synth flow-floorplan flow-scan flow-grid flow-global flow-spares flow-stitch flow-place flow-timing
.PHONY: flow-cts flow-grt flow-route flow-repair flow-fill flow-gds power-sources
.PHONY: ci-flow check-modes floorplan-check early clean-flow

flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-scan: $(FLOW_BUILD)/scan.odb
flow-grid: $(FLOW_BUILD)/grid.odb
flow-global: $(FLOW_BUILD)/global.odb
flow-spares: $(FLOW_BUILD)/spares.odb
flow-stitch: $(FLOW_BUILD)/stitched.odb
flow-place: $(FLOW_BUILD)/placed.odb
flow-timing: $(FLOW_BUILD)/reports/placed_timing.rpt
flow-cts: $(FLOW_BUILD)/cts.odb
flow-grt: $(FLOW_BUILD)/grt.odb
flow-route: $(FLOW_BUILD)/route.odb
flow-repair: $(FLOW_BUILD)/repaired.odb
flow-fill: $(FLOW_BUILD)/final.odb
flow-gds: $(FLOW_BUILD)/final.gds

# Synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_RTL) flow/config.mk flow/synth_keep.tcl constraints/ife_func.sdc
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

# Spare cells
$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/global.odb flow/spare_cells.tcl $(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/spare_cells.log flow/spare_cells.tcl

# Scan stitching
$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/spares.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/scan_stitch.log flow/scan_stitch.tcl

# Detailed placement
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/stitched.odb flow/detail_place.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/detail_place.log flow/detail_place.tcl

# Timing after placement
$(FLOW_BUILD)/reports/placed_timing.rpt: $(FLOW_BUILD)/placed.odb flow/report_timing.tcl $(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/report_timing.log flow/report_timing.tcl

# Clock tree
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb flow/clock_tree.tcl flow/report_sram.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/clock_tree.log flow/clock_tree.tcl

# Global route
$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/macro_diodes.tcl flow/report_sram.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/global_route.log flow/global_route.tcl

# Detailed route
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb flow/detail_route.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/detail_route.log flow/detail_route.tcl

# Extraction of the routed design
$(FLOW_BUILD)/route_slow.spef: $(FLOW_BUILD)/route.odb flow/extract.tcl $(FLOW_SETTINGS)
	$(FLOW_ENV) FLOW_EXTRACT=route openroad -no_init -threads $(FLOW_THREADS) -exit \
		-log $(FLOW_BUILD)/logs/extract_route.log flow/extract.tcl

# Nets whose extraction leaves a pin apart, which the post-route stage routes again
$(FLOW_BUILD)/reports/route_opens.txt: $(FLOW_BUILD)/route_slow.spef scripts/spef_opens.py
	mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON) scripts/spef_opens.py $(FLOW_BUILD)/route.spef --out $@

# Post-route repair
$(FLOW_BUILD)/repaired.odb: $(FLOW_BUILD)/route_slow.spef $(FLOW_BUILD)/reports/route_opens.txt flow/post_route.tcl \
		flow/report_sram.tcl $(FLOW_SETTINGS) constraints/ife_flow.sdc
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/post_route.log flow/post_route.tcl

# The repaired design's extraction, which the post-route stage writes, must join every net's pins
$(FLOW_BUILD)/reports/repaired_opens.txt: $(FLOW_BUILD)/repaired.odb scripts/spef_opens.py
	$(PYTHON) scripts/spef_opens.py $(FLOW_BUILD)/repaired.spef --none --out $@.new
	mv $@.new $@

# Fill
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/repaired.odb $(FLOW_BUILD)/reports/repaired_opens.txt flow/fill.tcl flow/macro_diodes.tcl \
		$(FLOW_SETTINGS)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/fill.log flow/fill.tcl

# GDS
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream_gds.py
	cd $(FLOW_PROJECT) && klayout -zz -rd in_def=$(FLOW_BUILD)/final.def -rd out_gds=$@ -r flow/stream_gds.py \
		2>&1 | tee $(FLOW_BUILD)/logs/stream_gds.log; test $${PIPESTATUS[0]} = 0 || { rm -f $@; false; }

# IR drop feed points for sign-off, written into signoff/ife.sources.toml
power-sources: $(FLOW_BUILD)/grid.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/power_sources.log flow/power_sources.tcl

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

# Full sign-off
# Every check runs even when an earlier one fails, and the target fails at the end if any did. The strict antenna
# check runs beside sign-off, since it can take over half an hour. The flow stages
# rebuild only what changed, so a release run starts from a clean checkout. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_OUT := build/signoff/ife
SIGNOFF_ARGS ?=
.PHONY: signoff-flow
signoff-flow:
	$(MAKE) flow-gds
	failed=""; \
	mkdir -p build/checks/antenna; \
	$(MAKE) antenna-strict ANTENNA_GDS=$(FLOW_BUILD)/final.gds ANTENNA_WORK=build/checks/antenna/ife \
		> build/checks/antenna/ife.log 2>&1 & antenna=$$!; \
	signoff run signoff/ife.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_BUILD)/final.v || failed="$$failed xcheck"; \
	$(MAKE) scan-shift SCAN_DB=$(FLOW_BUILD)/final.odb || failed="$$failed scan-shift"; \
	$(MAKE) utilization UTILIZATION_DB=$(FLOW_BUILD)/final.odb || failed="$$failed utilization"; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_BUILD)/final.odb \
		CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || failed="$$failed clock-report"; \
	$(MAKE) hold-share HOLD_DB=$(FLOW_BUILD)/final.odb || failed="$$failed hold-share"; \
	$(MAKE) spare-cells SPARE_DB=$(FLOW_BUILD)/final.odb SPARE_REPORT=$(FLOW_BUILD)/reports/spare_cells.rpt \
		|| failed="$$failed spare-cells"; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	grep "^antenna-\|^Ant\." build/checks/antenna/ife.log | head -40; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every project check passed, and the sign-off verdict is above"

# Continuous integration
# Each step runs eight threads, so they run one after the other even under make -j.
.NOTPARALLEL: ci-flow
ci-flow: check-modes floorplan-check early

clean-flow:
	rm -rf $(FLOW_BUILD)
