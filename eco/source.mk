# ===================================================================
# source.mk : patched sources and cases of the release 1.2 stepping
# ===================================================================

METAL_BUILD  := build/fdc_metal
METAL_SRC    := $(METAL_BUILD)/src
METAL_CASES  := $(METAL_BUILD)/cases
METAL_CONFIG := signoff/fdc_metal.toml
METAL_INPUTS := $(sort $(wildcard rtl/*.sv rtl/*.svh model/*.py model/*.mk model/*.rst)) \
                eco/rtl.patch eco/model.patch eco/source.mk

.PHONY: stepping-source stepping-cases stepping-model-test stepping-function stepping-gain

stepping-source: $(METAL_SRC)/patched.stamp
stepping-cases:  $(METAL_BUILD)/cases_report.txt

# ===================================================================
# Patched copy
# ===================================================================
# The copy is remade when the content of the released sources or of the
# patches changes, whatever the files' dates.
$(METAL_BUILD)/source.key: $(METAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stepping-source: inputs changed"; fi

# A hunk that needs fuzz or an offset fails, so that the patches stay
# exact against the released files.
$(METAL_SRC)/patched.stamp: $(METAL_BUILD)/source.key
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/rtl $(METAL_SRC)/model
	cp $(filter rtl/%,$(METAL_INPUTS)) $(METAL_SRC)/rtl/
	cp $(filter model/%,$(METAL_INPUTS)) $(METAL_SRC)/model/
	for part in rtl model; do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/$$part.patch > $(METAL_BUILD)/$$part.patch.log \
	        || { cat $(METAL_BUILD)/$$part.patch.log; exit 1; }; \
	    ! grep -H "offset\|fuzz" $(METAL_BUILD)/$$part.patch.log || exit 1; \
	done
	touch $@

# ===================================================================
# Cases
# ===================================================================
# The patched model writes every case again. The report names each case
# whose stimulus or expected output differs from the released one.
$(METAL_BUILD)/cases_report.txt: $(METAL_SRC)/patched.stamp $(wildcard tests/cases/*/*.hex)
	rm -rf $(METAL_CASES) && mkdir -p $(METAL_CASES)
	$(MODEL_PYTHON) $(METAL_SRC)/model/gen_cases.py --out $(METAL_CASES)
	for folder in $(METAL_CASES)/*; do \
	    name=$$(basename $$folder); \
	    stim=equal; cmp -s $$folder/stim.hex tests/cases/$$name/stim.hex || stim=differs; \
	    expect=equal; cmp -s $$folder/expect.hex tests/cases/$$name/expect.hex || expect=differs; \
	    printf '%-12s stimulus %-8s expected output %s\n' $$name $$stim $$expect; \
	done > $@.new
	mv $@.new $@
	cat $@

stepping-model-test: stepping-cases
	$(MODEL_PYTHON) $(METAL_SRC)/model/test_model.py --cases $(METAL_CASES)

# Tracker gain at the reset configuration, released and patched model
stepping-gain: stepping-source
	$(MODEL_PYTHON) eco/reset_gain.py --released model --stepping $(METAL_SRC)/model | tee $(METAL_BUILD)/reset_gain.txt

# ===================================================================
# Function sign-off
# ===================================================================
stepping-function: stepping-source stepping-cases
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out $(METAL_BUILD)/signoff/function
