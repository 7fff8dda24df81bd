# Rev B ECO

ECO_START ?= $(FLOW_BUILD)/final.odb
ECO_BUILD ?= $(FLOW_PROJECT)/build/revb
ECO_SIGNOFF_OUT ?= build/signoff/ife_revb
ECO_ENV := cd $(FLOW_PROJECT) && FLOW_BUILD=$(ECO_BUILD)
ECO_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
ECO_SETTINGS := flow/settings.tcl flow/load.tcl
ECO_SDC := eco/ife_revb_flow.sdc eco/ife_revb_func.sdc constraints/ife_func.sdc
ECO_MODE_SDC := eco/ife_revb_func.sdc eco/ife_revb_shift.sdc constraints/ife_func.sdc constraints/ife_shift.sdc

.PHONY: eco eco-reports eco-before signoff-revb clean-eco

eco: $(ECO_BUILD)/final.gds eco-reports
eco-reports: $(ECO_BUILD)/reports/final_func.rpt $(ECO_BUILD)/reports/final_shift.rpt
eco-before: $(ECO_BUILD)/reports/start_func.rpt $(ECO_BUILD)/reports/start_shift.rpt

# Copy of rev A's routed database
$(ECO_BUILD)/start.odb: $(ECO_START)
	@echo "eco: starting from $<"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $< $@

# Extraction of a stage, in a session of its own
$(ECO_BUILD)/%_slow.spef: $(ECO_BUILD)/%.odb flow/extract.tcl $(ECO_SETTINGS)
	$(ECO_ENV) FLOW_EXTRACT=$* $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/extract_$*.log flow/extract.tcl

$(ECO_BUILD)/%_fast.spef: $(ECO_BUILD)/%_slow.spef
	test -s $@

.PRECIOUS: $(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_fast.spef

# Repair pass: clock, transition and hold repair and the incremental route
$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/start.odb $(ECO_BUILD)/start_slow.spef $(ECO_BUILD)/start_fast.spef \
		eco/ife_revb.tcl $(ECO_SDC) $(ECO_SETTINGS)
	$(ECO_ENV) ECO_PASS=repair $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco_repair.log eco/ife_revb.tcl

# Trim pass on the repair's extracted wires
$(ECO_BUILD)/trim.odb: $(ECO_BUILD)/repair.odb $(ECO_BUILD)/repair_slow.spef $(ECO_BUILD)/repair_fast.spef \
		eco/ife_revb.tcl $(ECO_SDC) $(ECO_SETTINGS)
	$(ECO_ENV) ECO_PASS=trim $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco_trim.log eco/ife_revb.tcl

# Finishing pass on the trim's extracted wires, then fill
# The routed database before fill is kept as route.odb.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/trim.odb $(ECO_BUILD)/trim_slow.spef $(ECO_BUILD)/trim_fast.spef \
		eco/ife_revb.tcl $(ECO_SDC) $(ECO_SETTINGS)
	$(ECO_ENV) ECO_PASS=finish $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco_finish.log eco/ife_revb.tcl

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/stream_gds.py
	cd $(FLOW_PROJECT) && klayout -zz -rd in_def=$(ECO_BUILD)/final.def -rd out_gds=$@ -r flow/stream_gds.py \
		2>&1 | tee $(ECO_BUILD)/logs/stream_gds.log; test $${PIPESTATUS[0]} = 0 || { rm -f $@; false; }

# Slack, transitions and clock slew of a stage in each mode, on its extracted wires
define eco_report
	$(ECO_ENV) ECO_STAGE=$(1) ECO_MODE=$(2) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/report_$(1)_$(2).log \
		eco/ife_revb_report.tcl
	grep "^revb: " $(ECO_BUILD)/logs/report_$(1)_$(2).log > $(ECO_BUILD)/reports/$(1)_$(2).rpt
	cat $(ECO_BUILD)/reports/$(1)_$(2).rpt
endef

$(ECO_BUILD)/reports/start_%.rpt: $(ECO_BUILD)/start_slow.spef $(ECO_BUILD)/start_fast.spef \
		eco/ife_revb_report.tcl $(ECO_MODE_SDC) $(ECO_SETTINGS)
	$(call eco_report,start,$*)

$(ECO_BUILD)/reports/final_%.rpt: $(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_fast.spef \
		eco/ife_revb_report.tcl $(ECO_MODE_SDC) $(ECO_SETTINGS)
	$(call eco_report,final,$*)

# Sign-off of rev B and its own checks
# As for rev A, every check runs even when an earlier one fails, and the target fails at the end if any did. Hold
# cells are the buffers and delay cells that rev A does not have.
signoff-revb:
	$(MAKE) eco
	failed=""; \
	signoff run signoff/ife_revb.toml -j $(FLOW_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO_BUILD)/final.v || failed="$$failed xcheck"; \
	$(MAKE) scan-shift SCAN_DB=$(ECO_BUILD)/final.odb || failed="$$failed scan-shift"; \
	$(MAKE) utilization UTILIZATION_DB=$(ECO_BUILD)/final.odb || failed="$$failed utilization"; \
	$(MAKE) clock-report CLOCK_DB=$(ECO_BUILD)/final.odb \
		CLOCK_SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		CLOCK_SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
		CLOCK_SDC_PREFIX=eco/ife_revb || failed="$$failed clock-report"; \
	$(MAKE) hold-share HOLD_DB=$(ECO_BUILD)/final.odb HOLD_BEFORE=$(ECO_START) || failed="$$failed hold-share"; \
	$(MAKE) spare-cells SPARE_DB=$(ECO_BUILD)/final.odb SPARE_REPORT=$(ECO_BUILD)/reports/spare_cells.rpt \
		|| failed="$$failed spare-cells"; \
	if [ -n "$$failed" ]; then echo "signoff-revb: failed:$$failed"; exit 1; fi; \
	echo "signoff-revb: every project check passed, and the sign-off verdict is above"

clean-eco:
	rm -rf $(ECO_BUILD)
