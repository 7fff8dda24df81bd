# Release bars and full DRC decks

RELEASE_OUT ?= build/signoff
DECKS_REVISIONS := ife ife_revb
RELEASE_LEVELS := ife ife_revb

.PHONY: release decks $(DECKS_REVISIONS:%=decks-%)

# Apply the release bars to every level
# Run after make signoff in the same checkout, which builds and records both levels. The runs go one after
# the other, since two sign-off runs side by side at their DRC and LVS steps can exceed the machine's memory.
release:
	failed=""; \
	for level in $(RELEASE_LEVELS); do \
	  signoff run signoff/$$level.toml --release -j $(FLOW_THREADS) --out $(RELEASE_OUT)/$${level}_release \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: every level passed the release bars"

# Run the main and extra DRC decks on one revision's GDS
# The extra decks run on one core each and take over an hour on this core, so the run gets a patience of 12. A run
# with --only ends SIGNOFF PARTIAL, so the target looks for the drc line itself. The GDS's SHA-256 and the wall
# time are written beside the report.
decks: $(DECKS_REVISIONS:%=decks-%)

$(DECKS_REVISIONS:%=decks-%): decks-%:
	@gds=$$(sed -n 's/^gds = "\(.*\)"/\1/p' signoff/$*_decks.toml); \
	[ -r "$$gds" ] || { echo "decks: FAIL: cannot read $$gds"; exit 1; }; \
	mkdir -p $(RELEASE_OUT); \
	sha256sum $$gds | tee $(RELEASE_OUT)/$*_decks.sha256; \
	start=$$(date +%s); \
	signoff run signoff/$*_decks.toml --only drc --out $(RELEASE_OUT)/$*_decks 2>&1 | tee $(RELEASE_OUT)/$*_decks.log; \
	status=$${PIPESTATUS[0]}; \
	grep -q "^PASS  *drc " $(RELEASE_OUT)/$*_decks.log || status=1; \
	echo "decks: $* took $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status" | tee $(RELEASE_OUT)/$*_decks.time; \
	exit $$status
