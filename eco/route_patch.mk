# Patch route of a metal-only change

# PATCH_DIR holds patched.def and patch_nets.txt. PATCH_BASE_DEF is the revision's release 1.1 DEF that the
# spliced DEF is compared with (build/revb/final.def for rev B), and PATCH_BASE_GDS its GDS.
PATCH_DIR ?= build/a1/patch
PATCH_BASE_DEF ?= $(FLOW_BUILD)/final.def
PATCH_BASE_GDS ?= $(basename $(PATCH_BASE_DEF)).gds
PATCH_THREADS := 4
PATCH_SIGNAL_LAYERS ?=
PATCH_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PATCH_ENV := cd $(FLOW_PROJECT) && FLOW_BUILD=$(PATCH_DIR)
PATCH_OPENROAD := openroad -no_init -threads $(PATCH_THREADS) -exit
PATCH_TIME = /usr/bin/time -v -o $(PATCH_DIR)/logs/$(1).time
PATCH_INPUTS := $(PATCH_DIR)/patched.def $(PATCH_DIR)/patch_nets.txt
PATCH_DEF_SCRIPTS := eco/def_text.py

.PHONY: route-patch route-patch-check route-patch-bad route-patch-check-bad route-patch-trial

route-patch: $(PATCH_DIR)/compare.rpt
route-patch-check: $(PATCH_DIR)/check.rpt $(PATCH_DIR)/masks.rpt

# Route the patch nets in a scratch session
$(PATCH_DIR)/routed.def: $(PATCH_INPUTS) eco/route_patch.tcl eco/wire_shapes.tcl flow/settings.tcl flow/load.tcl
	@mkdir -p $(PATCH_DIR)/logs $(PATCH_DIR)/reports
	$(PATCH_ENV) PATCH_DEF=$(PATCH_DIR)/patched.def PATCH_NETS=$(PATCH_DIR)/patch_nets.txt PATCH_ROUTED=$@ \
		PATCH_REPORTS=$(PATCH_DIR)/reports PATCH_SIGNAL_LAYERS="$(PATCH_SIGNAL_LAYERS)" $(call PATCH_TIME,route_patch) \
		$(PATCH_OPENROAD) -log $(PATCH_DIR)/logs/route_patch.log eco/route_patch.tcl \
		|| { rm -f $@; false; }

# Splice their wiring into the patched DEF
$(PATCH_DIR)/spliced.def: $(PATCH_DIR)/routed.def $(PATCH_INPUTS) eco/splice_def.py $(PATCH_DEF_SCRIPTS)
	$(call PATCH_TIME,splice) $(PYTHON) eco/splice_def.py $(PATCH_DIR)/patched.def $< $(PATCH_DIR)/patch_nets.txt $@ \
		|| { rm -f $@; false; }

# Compare the spliced DEF with the base
# A failed comparison leaves its report as compare.rpt.failed.
$(PATCH_DIR)/compare.rpt: $(PATCH_DIR)/spliced.def $(PATCH_BASE_DEF) eco/compare_def.py $(PATCH_DEF_SCRIPTS)
	$(call PATCH_TIME,compare) $(PYTHON) eco/compare_def.py $(PATCH_BASE_DEF) $< $(PATCH_DIR)/patch_nets.txt \
		--lef $(PATCH_TECH_LEF) > $@.failed; status=$$?; cat $@.failed; test $$status = 0 && mv $@.failed $@

# Read the spliced DEF back and check the patch nets
$(PATCH_DIR)/check.rpt: $(PATCH_DIR)/spliced.def eco/route_patch_check.tcl eco/wire_shapes.tcl
	$(PATCH_ENV) PATCH_SPLICED=$< PATCH_NETS=$(PATCH_DIR)/patch_nets.txt $(call PATCH_TIME,check) \
		$(PATCH_OPENROAD) -log $(PATCH_DIR)/logs/check.log eco/route_patch_check.tcl
	grep "^check: " $(PATCH_DIR)/logs/check.log > $@

# Stream the spliced DEF
$(PATCH_DIR)/spliced.gds: $(PATCH_DIR)/spliced.def flow/stream_gds.py
	cd $(FLOW_PROJECT) && $(call PATCH_TIME,stream_gds) klayout -zz -rd in_def=$< -rd out_gds=$@ -r flow/stream_gds.py \
		2>&1 | tee $(PATCH_DIR)/logs/stream_gds.log; test $${PIPESTATUS[0]} = 0 || { rm -f $@; false; }

# Compare the masks with the base GDS
# A via whose landing lies inside a cell pin adds a DEF shape but no geometry, so the masks that changed are
# taken from the GDS files.
$(PATCH_DIR)/masks.rpt: $(PATCH_DIR)/spliced.gds $(PATCH_BASE_GDS) eco/compare_gds.py
	$(call PATCH_TIME,masks) $(PYTHON) eco/compare_gds.py $(PATCH_BASE_GDS) $< \
		--layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp > $@.failed; status=$$?; cat $@.failed; \
		test $$status = 0 && mv $@.failed $@

# Show that the comparison fails on a moved wire and on a moved cell
# Each faulty copy changes one thing that is not a patch net. The target fails if the comparison passes a copy or
# fails it for any other reason than the fault.
route-patch-bad: $(PATCH_DIR)/compare.rpt
	@for fault in "wire:is not a patch net" "component:components differ"; do \
	  kind=$${fault%%:*}; expected=$${fault#*:}; \
	  $(PYTHON) eco/spoil_def.py $$kind $(PATCH_DIR)/spliced.def $(PATCH_DIR)/patch_nets.txt \
	    $(PATCH_DIR)/spoiled_$$kind.def || exit 1; \
	  if $(PYTHON) eco/compare_def.py $(PATCH_BASE_DEF) $(PATCH_DIR)/spoiled_$$kind.def $(PATCH_DIR)/patch_nets.txt \
	      --lef $(PATCH_TECH_LEF) > $(PATCH_DIR)/spoiled_$$kind.rpt; then \
	    echo "route-patch-bad: the comparison passed a $$kind fault"; exit 1; \
	  fi; \
	  grep "FAIL" $(PATCH_DIR)/spoiled_$$kind.rpt; \
	  grep -q "FAIL.*$$expected" $(PATCH_DIR)/spoiled_$$kind.rpt || \
	    { echo "route-patch-bad: the comparison failed without finding the $$kind fault"; exit 1; }; \
	  rm -f $(PATCH_DIR)/spoiled_$$kind.def; \
	done; \
	echo "route-patch-bad: the comparison failed on both faults, as it must"

# Show that the read-back fails on a patch net whose wiring is gone
route-patch-check-bad: $(PATCH_DIR)/check.rpt
	$(PYTHON) eco/spoil_def.py unrouted $(PATCH_DIR)/spliced.def $(PATCH_DIR)/patch_nets.txt \
		$(PATCH_DIR)/spoiled_unrouted.def
	@if $(PATCH_ENV) PATCH_SPLICED=$(PATCH_DIR)/spoiled_unrouted.def PATCH_NETS=$(PATCH_DIR)/patch_nets.txt \
	    $(PATCH_OPENROAD) -log $(PATCH_DIR)/logs/check_unrouted.log eco/route_patch_check.tcl > /dev/null 2>&1; then \
	  echo "route-patch-check-bad: the read-back passed a patch net without wiring"; exit 1; \
	fi; \
	grep "check: FAIL" $(PATCH_DIR)/logs/check_unrouted.log; \
	grep -q "check: FAIL net .* pins and no wire" $(PATCH_DIR)/logs/check_unrouted.log || \
	  { echo "route-patch-check-bad: the read-back failed for another reason"; exit 1; }; \
	rm -f $(PATCH_DIR)/spoiled_unrouted.def; \
	echo "route-patch-check-bad: the read-back failed on the unrouted net, as it must"

# Trial on a copy of rev A's routed database
# One spare inverter near the middle of the die is fed from a nearby signal net and drives a spare buffer through a
# new net, which gives a small patch with the three kinds of patch net: a new net, an existing net with a new load
# and tie nets that lost loads.
PATCH_TRIAL_DIR ?= build/route_trial
PATCH_TRIAL_START ?= $(FLOW_BUILD)/final.odb

$(PATCH_TRIAL_DIR)/patched.def $(PATCH_TRIAL_DIR)/patch_nets.txt &: $(PATCH_TRIAL_START) eco/route_patch_trial.tcl
	@mkdir -p $(PATCH_TRIAL_DIR)/logs
	cp $(PATCH_TRIAL_START) $(PATCH_TRIAL_DIR)/start.odb
	cd $(FLOW_PROJECT) && FLOW_BUILD=$(PATCH_TRIAL_DIR) PATCH_DIR=$(PATCH_TRIAL_DIR) PATCH_BASE=$(PATCH_TRIAL_DIR)/start.odb \
		/usr/bin/time -v -o $(PATCH_TRIAL_DIR)/logs/route_patch_trial.time \
		$(PATCH_OPENROAD) -log $(PATCH_TRIAL_DIR)/logs/route_patch_trial.log eco/route_patch_trial.tcl
	rm -f $(PATCH_TRIAL_DIR)/start.odb

route-patch-trial: $(PATCH_TRIAL_DIR)/patched.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory route-patch route-patch-check route-patch-bad route-patch-check-bad \
		PATCH_DIR=$(PATCH_TRIAL_DIR)
