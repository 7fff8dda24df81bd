# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_REVISIONS := reva revb
HANDOFF_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Rev A inputs
HANDOFF_BUILD_reva ?= $(FLOW_BUILD)
HANDOFF_PARASITICS_reva ?= build/signoff/ife/parasitics
HANDOFF_SDC_reva_func ?= constraints/ife_func.sdc
HANDOFF_SDC_reva_shift ?= constraints/ife_shift.sdc

# Rev B inputs
HANDOFF_BUILD_revb ?= build/revb
HANDOFF_PARASITICS_revb ?= build/signoff/ife_revb/parasitics
HANDOFF_SDC_revb_func ?= eco/ife_revb_func.sdc
HANDOFF_SDC_revb_shift ?= eco/ife_revb_shift.sdc

# Run OpenROAD once, given the revision, log name, script and extra environment
handoff_openroad = cd $(FLOW_PROJECT) && HANDOFF_REVISION=$(1) HANDOFF_BUILD=$(HANDOFF_BUILD_$(1)) \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS_$(1)) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) $(4) \
	openroad -no_init -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_DIR)/logs/$(1)/$(2).log flow/$(3)

.PHONY: handoff clean-handoff $(HANDOFF_REVISIONS:%=handoff-%)
handoff: $(HANDOFF_REVISIONS:%=handoff-%)

# Build one revision's views
# The routed build and sign-off's parasitics are taken as they stand, so run make signoff first. A script edited
# since then does not start the flow again, and a missing input stops the revision with a list of what is missing.
$(HANDOFF_REVISIONS:%=handoff-%): handoff-%:
	@echo "handoff: $* from $(HANDOFF_BUILD_$*) and $(HANDOFF_PARASITICS_$*)"
	@missing=""; \
	for file in $(addprefix $(HANDOFF_BUILD_$*)/,final.odb final.gds final.v) \
	    $(HANDOFF_SPEF_CORNERS:%=$(HANDOFF_PARASITICS_$*)/%.spef) $(HANDOFF_SDC_$*_func) $(HANDOFF_SDC_$*_shift); do \
	  [ -r "$$file" ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: FAIL: $* cannot be handed off, missing:$$missing"; \
	  exit 1; \
	fi
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*

# Layout, abstract and netlist
	cp $(HANDOFF_BUILD_$*)/final.gds $(HANDOFF_DIR)/$*/ife_top.gds
	$(call handoff_openroad,$*,abstract,handoff_abstract.tcl)
	$(call handoff_openroad,$*,abstract_check,handoff_lef_check.tcl,HANDOFF_LEF=$(HANDOFF_DIR)/$*/ife_top.lef)
	cp $(HANDOFF_BUILD_$*)/final.v $(HANDOFF_DIR)/$*/ife_top.v

# Parasitics as sign-off extracted them
	for corner in $(HANDOFF_SPEF_CORNERS); do \
	  cp $(HANDOFF_PARASITICS_$*)/$$corner.spef $(HANDOFF_DIR)/$*/ife_top_$${corner%%_*}.spef || exit 1; \
	done

# Timing models, one OpenROAD run for each mode and corner
	for corner in slow fast; do \
	  $(call handoff_openroad,$*,model_func_$$corner,handoff.tcl,HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC_$*_func)) || exit 1; \
	  $(call handoff_openroad,$*,model_shift_$$corner,handoff.tcl,HANDOFF_MODE=shift HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC_$*_shift)) || exit 1; \
	done

# Constraints of each mode
	$(call handoff_openroad,$*,constraints_func,handoff_constraints.tcl,HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC_$*_func))
	$(call handoff_openroad,$*,constraints_shift,handoff_constraints.tcl,HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_SDC_$*_shift))

	cd $(HANDOFF_DIR)/$* && sha256sum ife_top* > SHA256SUMS
	@echo "handoff: $* views in $(HANDOFF_DIR)/$*:"
	@ls -l $(HANDOFF_DIR)/$*

clean-handoff:
	rm -rf $(HANDOFF_DIR)

# Tables of the timing models' figures for the integration notes
# Give the run that made the databases: make handoff-figures HANDOFF_RUN=NAME, then commit doc/model_figures.rst.
.PHONY: handoff-figures
handoff-figures:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff-figures: FAIL: name the run with HANDOFF_RUN=NAME"; exit 1; }
	$(PYTHON) scripts/model_figures.py --run $(HANDOFF_RUN) $(HANDOFF_DIR)/reva $(HANDOFF_DIR)/revb > $(HANDOFF_DIR)/model_figures.rst
	cp $(HANDOFF_DIR)/model_figures.rst doc/model_figures.rst
