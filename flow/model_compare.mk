# Timing models against the flat design

MODEL_COMPARE_DIR ?= build/model_compare
MODEL_COMPARE_MODES := func shift
MODEL_COMPARE_CORNERS := slow fast
MODEL_COMPARE_CASES ?= $(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(MODEL_COMPARE_MODES),\
	$(foreach corner,$(MODEL_COMPARE_CORNERS),$(revision)_$(mode)_$(corner))))
model_compare_spef_slow := slow_1p08V_125C
model_compare_spef_fast := fast_1p32V_m40C

# Tolerance
# 20 ps is half of rev A's 40 ps hold uncertainty. A model error of that size at a port would take half the margin
# that the SoC's hold check keeps there, while the rounding of the models and the lumped port load stay a few ps.
MODEL_COMPARE_TOLERANCE ?= 0.020

# Inputs of one case, given the case, revision, mode and corner
# Each model file can be replaced, for example MODEL_COMPARE_LIB_reva_func_slow=path/to/model.lib.
define model_compare_case
MODEL_COMPARE_LIB_$(1) ?= $$(HANDOFF_DIR)/$(2)/ife_top_$(3)_$(4).lib
model_compare_inputs_$(1) = $$(MODEL_COMPARE_LIB_$(1)) $$(HANDOFF_DIR)/$(2)/ife_top.lef $$(HANDOFF_DIR)/$(2)/ife_top.v \
	$$(HANDOFF_BUILD_$(2))/final.v $$(HANDOFF_PARASITICS_$(2))/$$(model_compare_spef_$(4)).spef $$(HANDOFF_SDC_$(2)_$(3))
$(call model_compare_view,$(1),$(2),$(3),$(4),none,$$(MODEL_COMPARE_DIR)/$(1))
$(call model_compare_view,$(1),$(2),$(3),$(4),sdc,$$(MODEL_COMPARE_DIR)/$(1)/driven)

.PHONY: model-compare-$(1)
model-compare-$(1): model-compare-$(1)-none model-compare-$(1)-sdc
endef

# Flat run and model of one case, given the case, revision, mode, corner, input drivers and folder
# With drivers none the SDC's set_driving_cell is skipped in both runs, as the models were written. With sdc both
# keep the buf_4 drivers.
define model_compare_view
$(6)/flat.tsv: $$(HANDOFF_BUILD_$(2))/final.v $$(HANDOFF_PARASITICS_$(2))/$$(model_compare_spef_$(4)).spef \
	    $$(HANDOFF_SDC_$(2)_$(3)) flow/model_compare_flat.tcl flow/model_compare_ports.tcl
	@echo "model_compare: $(1), drivers $(5), flat design from $$(HANDOFF_BUILD_$(2))"
	@mkdir -p $$(@D)
	cd $$(FLOW_PROJECT) && COMPARE_NETLIST=$$(HANDOFF_BUILD_$(2))/final.v \
	  COMPARE_SPEF=$$(HANDOFF_PARASITICS_$(2))/$$(model_compare_spef_$(4)).spef COMPARE_SDC=$$(HANDOFF_SDC_$(2)_$(3)) \
	  COMPARE_CORNER=$(4) COMPARE_DRIVERS=$(5) COMPARE_RESULTS=$$@.part \
	  openroad -no_init -no_splash -threads 1 -exit -log $$(@D)/flat.log flow/model_compare_flat.tcl > /dev/null
	mv $$@.part $$@

.PHONY: model-compare-$(1)-$(5)
model-compare-$(1)-$(5): $(6)/flat.tsv
	@echo "model_compare: $(1), drivers $(5), model $$(MODEL_COMPARE_LIB_$(1))"
	rm -f $(6)/model.tsv
	cd $$(FLOW_PROJECT) && COMPARE_MODEL=$$(MODEL_COMPARE_LIB_$(1)) COMPARE_LEF=$$(HANDOFF_DIR)/$(2)/ife_top.lef \
	  COMPARE_NETLIST=$$(HANDOFF_DIR)/$(2)/ife_top.v COMPARE_SDC=$$(HANDOFF_SDC_$(2)_$(3)) COMPARE_CORNER=$(4) \
	  COMPARE_DRIVERS=$(5) COMPARE_FLAT=$$< COMPARE_RESULTS=$(6)/model.tsv \
	  openroad -no_init -no_splash -threads 1 -exit -log $(6)/model.log flow/model_compare_wrapper.tcl > /dev/null
endef
model_compare_part = $(word $(2),$(subst _, ,$(1)))
$(foreach case,$(MODEL_COMPARE_CASES),$(eval $(call model_compare_case,$(case),$(call model_compare_part,$(case),1),$(call model_compare_part,$(case),2),$(call model_compare_part,$(case),3))))

# Compare every case
# Run make signoff and make handoff first. Each flat run takes about a minute on one thread, so use make -j4.
# Only the runs without drivers decide the verdict. The runs with the SDC's drivers are printed as a second table,
# because the models' clock arcs have no input slew index and cannot follow the edge that the driver gives.
# The reset bound of the functional mode is left out of the verdict: it is set_max_delay -ignore_clock_latency,
# and a model's setup arc has the clock tree inside already subtracted, so the wrapper's slack is larger by that
# insertion delay. Its figures are still printed.
.PHONY: model-compare clean-model-compare
model-compare:
	@missing=""; \
	for file in $(sort $(foreach case,$(MODEL_COMPARE_CASES),$(model_compare_inputs_$(case)))); do \
	  [ -r "$$file" ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "model_compare: FAIL: cannot compare, missing:$$missing"; \
	  exit 1; \
	fi
	$(MAKE) --no-print-directory $(MODEL_COMPARE_CASES:%=model-compare-%)
	$(PYTHON) scripts/model_compare.py --tolerance $(MODEL_COMPARE_TOLERANCE) --results $(MODEL_COMPARE_DIR) \
	  --informational driven --uncompared "func:core_rst_n, cfg_rst_n:max" $(MODEL_COMPARE_CASES)

clean-model-compare:
	rm -rf $(MODEL_COMPARE_DIR)
