# Steppings rev A1 and rev B1

STEPPING_BUILD := build/stepping
STEPPING_SRC := $(STEPPING_BUILD)/src
STEPPING_PATCHES := eco/line_error/rtl.patch eco/line_error/model.patch eco/line_error/tb.patch
STEPPING_COPIED := rtl tb model tests/cases doc/plan.rst
STEPPING_SIGNOFF_OUT ?= build/signoff/ife_a1_function

.PHONY: stepping-src stepping-model stepping-function stepping-sums

stepping-src: $(STEPPING_BUILD)/src.stamp

# Checksums of the patches and the copied files
# The file is rewritten only when a checksum or the list of files changes, so the copy is remade when content
# changes, and a touched file alone does not remake it.
stepping-sums:
	@mkdir -p $(STEPPING_BUILD)
	@set -o pipefail; find $(STEPPING_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort \
		| xargs sha256sum $(STEPPING_PATCHES) > $(STEPPING_BUILD)/inputs.sha256.new
	@if cmp -s $(STEPPING_BUILD)/inputs.sha256.new $(STEPPING_BUILD)/inputs.sha256; then \
	  rm $(STEPPING_BUILD)/inputs.sha256.new; \
	else \
	  mv $(STEPPING_BUILD)/inputs.sha256.new $(STEPPING_BUILD)/inputs.sha256; \
	  echo "stepping-src: sources or patches changed"; \
	fi

$(STEPPING_BUILD)/inputs.sha256: stepping-sums
	@test -s $@

# Patched copy of the RTL, bench, model and cases
# The patches must apply without fuzz, so that a change of release 1.1's files stops the build. The line_error case
# comes from the patched model and goes into the copy alone. The plan is copied because the model's self-checks read
# its exposure table.
$(STEPPING_BUILD)/src.stamp: $(STEPPING_BUILD)/inputs.sha256
	@echo "stepping-src: copying $(STEPPING_COPIED) to $(STEPPING_SRC)"
	rm -rf $(STEPPING_SRC).new
	mkdir -p $(STEPPING_SRC).new/tests $(STEPPING_SRC).new/doc
	cp -r rtl tb model $(STEPPING_SRC).new/
	cp -r tests/cases $(STEPPING_SRC).new/tests/
	cp doc/plan.rst $(STEPPING_SRC).new/doc/
	@for patch in $(STEPPING_PATCHES); do \
	  echo "stepping-src: applying $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(STEPPING_SRC).new < $$patch || exit 1; \
	done
	cd $(STEPPING_SRC).new && $(PYTHON) model/gen_cases.py line_error
	rm -rf $(STEPPING_SRC)
	mv $(STEPPING_SRC).new $(STEPPING_SRC)
	touch $@

# Self-checks of the patched model, on the patched copy's cases
stepping-model: $(STEPPING_BUILD)/src.stamp
	cd $(STEPPING_SRC) && $(PYTHON) model/test_model.py

# Function checks of rev A1 on the patched copy
stepping-function: $(STEPPING_BUILD)/src.stamp
	$(SIGNOFF) run signoff/ife_a1.toml --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) \
		--out $(STEPPING_SIGNOFF_OUT)
