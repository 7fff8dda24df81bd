# Rev B ECO

ECO_START ?= $(FLOW_BUILD)/final.odb
ECO_BUILD ?= $(FLOW_PROJECT)/build/revb
ECO_SIGNOFF_OUT ?= build/signoff/ife_revb
ECO_ENV := cd $(FLOW_PROJECT) && FLOW_BUILD=$(ECO_BUILD)
ECO_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
ECO_SETTINGS := flow/settings.tcl flow/load.tcl
ECO_SDC := eco/ife_revb_flow.sdc eco/ife_revb_func.sdc constraints/ife_func.sdc
ECO_MODE_SDC := eco/ife_revb_func.sdc eco/ife_revb_shift.sdc constraints/ife_func.sdc constraints/ife_shift.sdc
ECO_PASS_INPUTS := eco/ife_revb.tcl eco/spare_hold.tcl flow/macro_diodes.tcl $(ECO_SDC) $(ECO_SETTINGS)

# Repeats and their stop test
# The tolerance covers the largest difference between this ECO's report and sign-off on the same parasitics
# (make eco-correlation). It must stay below the repair margins (0.02 ns of hold, 0.075 ns of transition), or the
# repeats can never meet it.
ECO_REPEATS ?= 4
ECO_TOLERANCE ?= 0.010
ECO_REPEAT_LIST := $(shell seq 1 $(ECO_REPEATS))
ECO_STAGES := repair $(addprefix repeat_,$(ECO_REPEAT_LIST))
ECO_FIGURES := $(PYTHON) eco/ife_revb_figures.py

# Correlation with sign-off, after make signoff
ECO_CORRELATION_DB ?= $(ECO_BUILD)/final.odb
ECO_CORRELATION_PARASITICS ?= $(ECO_SIGNOFF_OUT)/parasitics
ECO_CORRELATION_SPEF := $(ECO_CORRELATION_PARASITICS)/slow_1p08V_125C.spef \
	$(ECO_CORRELATION_PARASITICS)/fast_1p32V_m40C.spef
ECO_CORRELATION_REPORT ?= $(ECO_SIGNOFF_OUT)/report.json

.PHONY: eco eco-reports eco-before eco-correlation signoff-revb clean-eco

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
		$(ECO_PASS_INPUTS)
	$(ECO_ENV) ECO_PASS=repair ECO_FROM=start ECO_RESULT=repair $(ECO_OPENROAD) \
		-log $(ECO_BUILD)/logs/eco_repair.log eco/ife_revb.tcl

# Repeat N on the routed database and extraction of the pass before it
define eco_repeat
$(ECO_BUILD)/repeat_$(1).odb: $(ECO_BUILD)/$(2).odb $(ECO_BUILD)/$(2)_slow.spef $(ECO_BUILD)/$(2)_fast.spef \
		$(ECO_PASS_INPUTS)
	$(ECO_ENV) ECO_PASS=repeat ECO_FROM=$(2) ECO_RESULT=repeat_$(1) $(ECO_OPENROAD) \
		-log $(ECO_BUILD)/logs/eco_repeat_$(1).log eco/ife_revb.tcl
endef
$(foreach repeat,$(ECO_REPEAT_LIST),$(eval $(call eco_repeat,$(repeat),$(word $(repeat),$(ECO_STAGES)))))
.PRECIOUS: $(ECO_BUILD)/repeat_%.odb

# Repeat until the reports of both modes meet the stop test
# Every repeat's routing can lengthen nets that it did not change, so only a report on its own extraction can end
# the loop. The last routed database is kept as route.odb. A report that can't be read stops the loop at once.
$(ECO_BUILD)/route.odb: $(ECO_BUILD)/repair.odb $(ECO_PASS_INPUTS) eco/ife_revb_report.tcl eco/ife_revb_figures.py
	@for repeat in $(ECO_REPEAT_LIST); do \
	  echo "eco: repeat $$repeat of at most $(ECO_REPEATS)"; \
	  reports="$(ECO_BUILD)/reports/repeat_$${repeat}_func.rpt $(ECO_BUILD)/reports/repeat_$${repeat}_shift.rpt"; \
	  $(MAKE) --no-print-directory $$reports || exit 1; \
	  $(ECO_FIGURES) stop $(ECO_TOLERANCE) $$reports; \
	  case $$? in \
	    0) cp $(ECO_BUILD)/repeat_$$repeat.odb $@; echo "eco: repeat $$repeat written as $@"; exit 0;; \
	    1) ;; \
	    *) exit 1;; \
	  esac; \
	done; \
	echo "eco: FAIL, $(ECO_REPEATS) repeats did not meet the stop test"; \
	exit 1

# Fill, once, on the last routed database
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/route.odb eco/ife_revb_fill.tcl flow/macro_diodes.tcl $(ECO_SETTINGS)
	$(ECO_ENV) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco_fill.log eco/ife_revb_fill.tcl

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/stream_gds.py
	cd $(FLOW_PROJECT) && klayout -zz -rd in_def=$(ECO_BUILD)/final.def -rd out_gds=$@ -r flow/stream_gds.py \
		2>&1 | tee $(ECO_BUILD)/logs/stream_gds.log; test $${PIPESTATUS[0]} = 0 || { rm -f $@; false; }

# Slack, transitions and clock slew of a stage in each mode, on its extracted wires
# The arguments are the stage, the mode, the database and its SPEF at the slow and the fast corner.
define eco_report
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) ECO_STAGE=$(1) ECO_MODE=$(2) ECO_DB=$(3) ECO_SPEF_SLOW=$(word 1,$(4)) ECO_SPEF_FAST=$(word 2,$(4)) \
		$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/report_$(1)_$(2).log eco/ife_revb_report.tcl
	grep "^revb: " $(ECO_BUILD)/logs/report_$(1)_$(2).log > $(ECO_BUILD)/reports/$(1)_$(2).rpt
	cat $(ECO_BUILD)/reports/$(1)_$(2).rpt
endef

$(ECO_BUILD)/reports/%_func.rpt: $(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_fast.spef \
		eco/ife_revb_report.tcl $(ECO_MODE_SDC) $(ECO_SETTINGS)
	$(call eco_report,$*,func,$(ECO_BUILD)/$*.odb,$(ECO_BUILD)/$*_slow.spef $(ECO_BUILD)/$*_fast.spef)

$(ECO_BUILD)/reports/%_shift.rpt: $(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_fast.spef \
		eco/ife_revb_report.tcl $(ECO_MODE_SDC) $(ECO_SETTINGS)
	$(call eco_report,$*,shift,$(ECO_BUILD)/$*.odb,$(ECO_BUILD)/$*_slow.spef $(ECO_BUILD)/$*_fast.spef)

# Correlation with sign-off
# The ECO's report reads sign-off's own parasitics of the signed-off database, and every difference from sign-off's
# slack and worst transition must lie within the stop test's tolerance.
eco-correlation:
	@echo "eco-correlation: $(ECO_CORRELATION_DB) with $(ECO_CORRELATION_PARASITICS)"
	$(call eco_report,correlation,func,$(ECO_CORRELATION_DB),$(ECO_CORRELATION_SPEF))
	$(call eco_report,correlation,shift,$(ECO_CORRELATION_DB),$(ECO_CORRELATION_SPEF))
	$(ECO_FIGURES) compare $(ECO_TOLERANCE) $(ECO_CORRELATION_REPORT) \
		$(ECO_BUILD)/reports/correlation_func.rpt $(ECO_BUILD)/reports/correlation_shift.rpt \
		| tee $(ECO_BUILD)/reports/correlation.txt; exit $${PIPESTATUS[0]}

# Sign-off of rev B and its own checks
# As for rev A, every check runs even when an earlier one fails, and the target fails at the end if any did. Hold
# cells are rev A's hold and delay cells and every buffer and delay cell that rev A does not have, and the hold-share
# report gives the ECO's own apart.
signoff-revb:
	$(MAKE) eco
	failed=""; \
	mkdir -p build/checks/antenna; \
	$(MAKE) antenna-strict ANTENNA_GDS=$(ECO_BUILD)/final.gds ANTENNA_WORK=build/checks/antenna/ife_revb \
		> build/checks/antenna/ife_revb.log 2>&1 & antenna=$$!; \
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
	$(MAKE) eco-correlation || failed="$$failed eco-correlation"; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	grep "^antenna-\|^Ant\." build/checks/antenna/ife_revb.log | head -40; \
	if [ -n "$$failed" ]; then echo "signoff-revb: failed:$$failed"; exit 1; fi; \
	echo "signoff-revb: every project check passed, and the sign-off verdict is above"

clean-eco:
	rm -rf $(ECO_BUILD)
