# Hand-off views
# The parasitics and the timing models follow sign-off's own extraction, so run make signoff first.
# The routed build is taken as it stands, so a script edited since does not start the flow again.

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_SPEF_DIR ?= build/signoff/ife/parasitics

.PHONY: handoff
handoff: | $(FLOW_BUILD)/final.gds
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	for corner in slow typ fast; do \
	  $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) HANDOFF_CORNER=$$corner \
	    openroad -no_init -threads $(FLOW_THREADS) -exit -log $(FLOW_BUILD)/logs/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/ife_top.gds
	@echo "handoff: views in $(HANDOFF_DIR)"
