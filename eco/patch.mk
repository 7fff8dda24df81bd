# Metal-only change of release 1.2

STEPPING_SYNTH_BUILD := $(FLOW_PROJECT)/$(STEPPING_BUILD)/synth
STEPPING_SYNTH := $(STEPPING_SYNTH_BUILD)/synth.v
STEPPING_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STEPPING_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
STEPPING_ENV := cd $(FLOW_PROJECT) && FLOW_BUILD=build/flow
STEPPING_REVISIONS := a1 b1

.PHONY: stepping-synth steppings $(STEPPING_REVISIONS:%=stepping-%) $(STEPPING_REVISIONS:%=signoff-%)

steppings: $(STEPPING_REVISIONS:%=stepping-%)
stepping-synth: $(STEPPING_SYNTH_BUILD)/synth.tsv

# Synthesis of the patched copy, with the release's settings, and its dump
# The synthesis make runs on its own build folder and decides itself whether the netlist is out of date.
$(STEPPING_SYNTH_BUILD)/synth.tsv: $(STEPPING_BUILD)/src.stamp eco/stepping/netlist_dump.tcl flow/config.mk flow/synth_keep.tcl
	$(MAKE) flow-synth FLOW_BUILD=$(STEPPING_SYNTH_BUILD) FLOW_RTL_DIR=$(FLOW_PROJECT)/$(STEPPING_SRC)/rtl
	$(STEPPING_ENV) DUMP_SOURCE=$(STEPPING_SYNTH) DUMP_FILE=$@ $(STEPPING_OPENROAD) eco/stepping/netlist_dump.tcl

# Rebuilt base databases against release 1.1's digests
STEPPING_START_FILES := build/flow/synth.v build/flow/final.v build/flow/final.def build/flow/final.gds \
	build/revb/final.v build/revb/final.def build/revb/final.gds
.PHONY: stepping-start stepping-start-fault
stepping-start: build/stepping/start.rpt

build/stepping/start.rpt: $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds eco/stepping/release_1_1.sha256 \
		eco/stepping/compare_start.py
	@mkdir -p build/stepping
	$(PYTHON) eco/stepping/compare_start.py --against eco/stepping/release_1_1.sha256 $(STEPPING_START_FILES) \
		> $@.failed; status=$$?; cat $@.failed; test $$status = 0 && mv $@.failed $@

# Show that the comparison fails on a rebuilt DEF with one coordinate changed
stepping-start-fault: build/stepping/start.rpt
	rm -rf build/stepping/start_fault && mkdir -p build/stepping/start_fault/build/flow
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' build/flow/final.def > build/stepping/start_fault/build/flow/final.def
	cd build/stepping/start_fault && ! $(PYTHON) $(FLOW_PROJECT)/eco/stepping/compare_start.py \
		--against $(FLOW_PROJECT)/eco/stepping/release_1_1.sha256 build/flow/final.def
	@echo "stepping-start-fault: the comparison failed on the changed DEF, as it must"

# Show that the proof of the unchanged sinks fails on a change that the random patterns miss
# The faulted copy of the patched netlist XORs one register's data with the AND of 24 other registers' outputs.
# The target fails unless the patterns pass that register and the proof names it.
CONES_FAULT := build/stepping/cones_fault
.PHONY: cones-proof-fault
cones-proof-fault: build/a1/cones/base.tsv $(STEPPING_SYNTH_BUILD)/synth.tsv eco/stepping/patch_cones.py \
		eco/stepping/cones_fault.py
	rm -rf $(CONES_FAULT) && mkdir -p $(CONES_FAULT)/out
	@register=$$($(PYTHON) eco/stepping/cones_fault.py --new $(STEPPING_SYNTH_BUILD)/synth.tsv \
		--out $(CONES_FAULT)/new.tsv) || exit 1; \
	echo "cones-proof-fault: faulted $$register/D"; \
	$(PYTHON) eco/stepping/patch_cones.py --liberty $(STEPPING_LIBERTY) --base build/a1/cones/base.tsv \
		--new $(CONES_FAULT)/new.tsv --out $(CONES_FAULT)/out > $(CONES_FAULT)/cones.log 2>&1; status=$$?; \
	grep "proof\|changed" $(CONES_FAULT)/cones.log; \
	if [ $$status = 0 ]; then echo "cones-proof-fault: FAIL: the flow passed the faulted netlist"; exit 1; fi; \
	if grep -qF "changed $$register/D" $(CONES_FAULT)/cones.log; then \
	  echo "cones-proof-fault: FAIL: the patterns found the fault, so it does not test the proof"; exit 1; fi; \
	if ! grep -qF "proof: differs: $$register/D" $(CONES_FAULT)/cones.log; then \
	  echo "cones-proof-fault: FAIL: the flow stopped for another reason"; exit 1; fi; \
	echo "cones-proof-fault: the patterns missed the fault and the proof found it, as it must"

# Rules of one stepping: revision, base build, constraints prefix, stepping whose spares it reuses, hold-share base
define stepping_rules
build/$(1)/cones/base.tsv: $(2)/final.odb eco/stepping/netlist_dump.tcl build/stepping/start.rpt
	@mkdir -p build/$(1)/cones build/$(1)/logs
	$(STEPPING_ENV) DUMP_SOURCE=$(2)/final.odb DUMP_FILE=$$@ $(STEPPING_OPENROAD) eco/stepping/netlist_dump.tcl

# Changed and added registers, and their cones cut at proved nets of the base
build/$(1)/cones/cones.json: build/$(1)/cones/base.tsv $(STEPPING_SYNTH_BUILD)/synth.tsv eco/stepping/patch_cones.py
	$(PYTHON) eco/stepping/patch_cones.py --liberty $(STEPPING_LIBERTY) --base $$< \
		--new $(STEPPING_SYNTH_BUILD)/synth.tsv --out build/$(1)/cones 2>&1 | tee build/$(1)/logs/cones.log; \
		test $$$${PIPESTATUS[0]} = 0

# Spares, connections and the patch nets
build/$(1)/patch/patched.def: build/$(1)/cones/cones.json $(2)/final.odb eco/stepping/patch_apply.py \
		eco/stepping/write_def.tcl $(if $(4),build/$(4)/patch/patched.def)
	@mkdir -p build/$(1)/patch
	cd $(FLOW_PROJECT) && PATCH_BASE=$(2)/final.odb PATCH_CONES=build/$(1)/cones/cones.json \
		PATCH_OUT=build/$(1)/patch PATCH_REVISION=$(1) PATCH_REUSE=$(if $(4),build/$(4)/patch/patch.json) \
		openroad -python -no_splash -exit eco/stepping/patch_apply.py 2>&1 | grep -v "ORD-0039\|memory leak" \
		| tee build/$(1)/logs/patch.log; test $$$${PIPESTATUS[0]} = 0
	PATCH_ODB=build/$(1)/patch/patched.odb PATCH_DEF=$$@ $(STEPPING_OPENROAD) eco/stepping/write_def.tcl

# Patch nets routed alone, spliced and compared with the base DEF, then the stepping's database and netlist
build/$(1)/final.odb: build/$(1)/patch/patched.def eco/stepping/load_def.tcl eco/route_patch.tcl eco/splice_def.py \
		eco/compare_def.py
	$(MAKE) route-patch PATCH_DIR=build/$(1)/patch PATCH_BASE_DEF=$(2)/final.def
	cp build/$(1)/patch/spliced.def build/$(1)/final.def
	$(STEPPING_ENV) STEPPING_DEF=build/$(1)/final.def STEPPING_DONT_TOUCH=build/$(1)/patch/dont_touch.txt \
		STEPPING_CORE=build/$(1)/patch/core_area.txt \
		STEPPING_ODB=$$@ STEPPING_NETLIST=build/$(1)/final.v $(STEPPING_OPENROAD) eco/stepping/load_def.tcl

build/$(1)/final.gds: build/$(1)/final.odb flow/stream_gds.py
	cd $(FLOW_PROJECT) && klayout -zz -rd in_def=build/$(1)/final.def -rd out_gds=$$@ -r flow/stream_gds.py \
		2>&1 | tee build/$(1)/logs/stream_gds.log; test $$$${PIPESTATUS[0]} = 0 || { rm -f $$@; false; }

# Masks changed, from the GDS files
build/$(1)/reports/masks.rpt: build/$(1)/final.gds $(2)/final.gds eco/compare_gds.py
	@mkdir -p build/$(1)/reports
	$(PYTHON) eco/compare_gds.py $(2)/final.gds $$< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		> $$@.failed; status=$$$$?; cat $$@.failed; test $$$$status = 0 && mv $$@.failed $$@

# Extraction and timing, before the change and after it
build/$(1)/%_slow.spef: build/$(1)/%.odb flow/extract.tcl
	cd $(FLOW_PROJECT) && FLOW_BUILD=build/$(1) FLOW_EXTRACT=$$* $(STEPPING_OPENROAD) \
		-log build/$(1)/logs/extract_$$*.log flow/extract.tcl

build/$(1)/%_fast.spef: build/$(1)/%_slow.spef
	test -s $$@

build/$(1)/base.odb: $(2)/final.odb
	cp $$< $$@

build/$(1)/reports/%.rpt: build/$(1)/final_slow.spef build/$(1)/base_slow.spef eco/stepping/report.tcl
	@mkdir -p build/$(1)/reports
	stage=$$$$(echo $$* | cut -d_ -f1); mode=$$$$(echo $$* | cut -d_ -f2); \
	$(STEPPING_ENV) STEPPING_TAG="$(1) $$$$stage" STEPPING_MODE=$$$$mode STEPPING_DB=build/$(1)/$$$$stage.odb \
		STEPPING_SPEF_SLOW=build/$(1)/$$$${stage}_slow.spef STEPPING_SPEF_FAST=build/$(1)/$$$${stage}_fast.spef \
		STEPPING_SDC=$(3)_$$$$mode.sdc STEPPING_PATCH=$$$$(test $$$$stage = final && echo build/$(1)/patch/patch.json) \
		$(STEPPING_OPENROAD) -log build/$(1)/logs/report_$$*.log eco/stepping/report.tcl
	grep "^stepping: " build/$(1)/logs/report_$$*.log > $$@
	cat $$@

stepping-$(1): build/$(1)/final.gds build/$(1)/reports/masks.rpt \
		build/$(1)/reports/base_func.rpt build/$(1)/reports/base_shift.rpt \
		build/$(1)/reports/final_func.rpt build/$(1)/reports/final_shift.rpt

.PRECIOUS: build/$(1)/%_slow.spef build/$(1)/%_fast.spef

# Sign-off of the stepping and the project's checks
# Every check runs even when an earlier one fails, and the target fails at the end if any did.
signoff-$(1):
	$(MAKE) stepping-$(1)
	failed=""; \
	signoff run signoff/ife_$(1).toml -j $(FLOW_THREADS) --out build/signoff/ife_$(1) $(SIGNOFF_ARGS) \
		|| failed="$$$$failed signoff"; \
	$(MAKE) xcheck XCHECK_NETLIST=build/$(1)/final.v || failed="$$$$failed xcheck"; \
	$(MAKE) scan-shift SCAN_DB=build/$(1)/final.odb || failed="$$$$failed scan-shift"; \
	$(MAKE) utilization UTILIZATION_DB=build/$(1)/final.odb || failed="$$$$failed utilization"; \
	$(MAKE) clock-report CLOCK_DB=build/$(1)/final.odb \
		CLOCK_SPEF_SLOW=build/signoff/ife_$(1)/parasitics/slow_1p08V_125C.spef \
		CLOCK_SPEF_FAST=build/signoff/ife_$(1)/parasitics/fast_1p32V_m40C.spef \
		CLOCK_SDC_PREFIX=$(3) || failed="$$$$failed clock-report"; \
	$(MAKE) hold-share HOLD_DB=build/$(1)/final.odb $(5) || failed="$$$$failed hold-share"; \
	$(MAKE) spare-cells SPARE_DB=build/$(1)/final.odb SPARE_REPORT=build/$(1)/reports/spare_cells.rpt \
		|| failed="$$$$failed spare-cells"; \
	$(MAKE) patch-guard PATCH_BASE=$(2)/final.odb PATCH_DB=build/$(1)/final.odb \
		PATCH_RECORD=build/$(1)/patch/patch.json PATCH_REPORT=build/$(1)/reports/patch_guard.rpt \
		|| failed="$$$$failed patch-guard"; \
	if [ -n "$$$$failed" ]; then echo "signoff-$(1): failed:$$$$failed"; exit 1; fi; \
	echo "signoff-$(1): every project check passed, and the sign-off verdict is above"
endef
$(eval $(call stepping_rules,a1,$(FLOW_BUILD),constraints/ife,,))
$(eval $(call stepping_rules,b1,$(ECO_BUILD),eco/ife_revb,a1,HOLD_BEFORE=$(ECO_START)))

# Checks of every landing on the steppings and rev B
# The steppings' bench runs on the patched copy, and each level's constraints are held to its limits on its
# synthesized netlist.
.PHONY: stepping-ci
.NOTPARALLEL: stepping-ci
stepping-ci: stepping-model $(STEPPING_SYNTH_BUILD)/synth.tsv flow-synth
	$(SIGNOFF) run signoff/ife_a1.toml --only lock,design,bench --out build/signoff/ife_a1_ci
	$(SIGNOFF) run signoff/ife_revb.toml --early $(FLOW_BUILD)/synth.v
	$(SIGNOFF) run signoff/ife_a1.toml --early $(STEPPING_SYNTH)
	$(SIGNOFF) run signoff/ife_b1.toml --early $(STEPPING_SYNTH)

# Layout pictures of rev A1 with the patch marked, for the run record
.PHONY: stepping-picture
stepping-picture: build/a1/final.odb
	openroad -no_splash -no_init -python -exit eco/stepping/patch_picture.py build/a1/final.odb \
		build/a1/patch/patch.json runs/layout_a1.png runs/layout_a1_patch.png

# Patch reports of both steppings, for the run record
.PHONY: stepping-reports
stepping-reports: build/a1/patch/patched.def build/b1/patch/patched.def
	$(PYTHON) eco/stepping/patch_report.py build/a1/patch/patch.json runs/patch_a1.rpt
	$(PYTHON) eco/stepping/patch_report.py build/b1/patch/patch.json runs/patch_b1.rpt
