# ==============================================================================
# metal.mk    Start of frame change: patched sources, cases and function
# ==============================================================================

# The metal-only change is patched on top of the white level ECO's patches
METAL_BUILD   := build/metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch eco/metal/doc.patch
METAL_SIGNOFF := signoff run signoff/dre_metal.toml

.PHONY: metal-src metal-cases metal-bench metal-mutants

# ==============================================================================
# Patched sources
# ==============================================================================

$(METAL_BUILD)/src.hash: eco-inputs
	@mkdir -p $(METAL_BUILD)
	@{ git ls-files -co --exclude-standard -- $(ECO_TREE) | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum $(ECO_PATCHES) $(METAL_PATCHES) eco/root_design.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi

$(METAL_SRC)/design_metal.json: $(METAL_BUILD)/src.hash
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	git ls-files -co --exclude-standard -- $(ECO_TREE) | tar -cf - -T - | tar -xf - -C $(METAL_SRC)
	for file in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 eco/root_design.py $(METAL_SRC)/design.json $@ $(METAL_SRC)

metal-src: $(METAL_SRC)/design_metal.json

# ==============================================================================
# Cases
# ==============================================================================

# The patched generator must give exactly the committed cases of this level,
# and the frozen and white level cases unchanged
metal-cases: metal-src
	rm -rf $(METAL_BUILD)/cases
	python3 $(METAL_SRC)/model/gen_cases.py $(METAL_BUILD)/cases
	diff <(cd $(METAL_BUILD)/cases/metal && ls) <(cd tests/cases/metal && ls)
	diff <(cd $(METAL_BUILD)/cases/eco && ls) <(cd tests/cases/eco && ls)
	for file in $(METAL_BUILD)/cases/*.* $(METAL_BUILD)/cases/eco/* $(METAL_BUILD)/cases/metal/*; do \
	  cmp $$file tests/cases/$${file#$(METAL_BUILD)/cases/} || exit 1; \
	done

# ==============================================================================
# Function sign-off on the patched RTL
# ==============================================================================

metal-bench: metal-src
	$(METAL_SIGNOFF) -j $(THREADS) --only lock,design,bench --out $(METAL_BUILD)/signoff_bench

metal-mutants: metal-src
	$(METAL_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(METAL_BUILD)/signoff_mut
