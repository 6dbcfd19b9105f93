# ==============================================================================
# eco.mk    White level ECO: patched sources, cases and function sign-off
# ==============================================================================

SHELL       := /bin/bash
THREADS     ?= 8
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/doc.patch
ECO_TREE    := rtl tb sim model tests doc constraints design.json signoff
ECO_SIGNOFF := signoff run signoff/dre_eco.toml

.PHONY: eco-inputs eco-src eco-cases eco-bench eco-mutants

# ==============================================================================
# Patched sources
# ==============================================================================

# The copy is remade only when a patch or a frozen input changes content
$(ECO_BUILD)/src.hash: eco-inputs
	@mkdir -p $(ECO_BUILD)
	@{ git ls-files -co --exclude-standard -- $(ECO_TREE) | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum $(ECO_PATCHES) eco/root_design.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi

$(ECO_SRC)/design_eco.json: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -co --exclude-standard -- $(ECO_TREE) | tar -cf - -T - | tar -xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 eco/root_design.py $(ECO_SRC)/design.json $@ $(ECO_SRC)

eco-src: $(ECO_SRC)/design_eco.json

# ==============================================================================
# Cases
# ==============================================================================

# The patched generator must give the frozen cases unchanged and exactly the
# committed white level cases
eco-cases: eco-src
	rm -rf $(ECO_BUILD)/cases
	python3 $(ECO_SRC)/model/gen_cases.py $(ECO_BUILD)/cases
	diff <(cd $(ECO_BUILD)/cases/eco && ls) <(cd tests/cases/eco && ls)
	for file in $(ECO_BUILD)/cases/*.* $(ECO_BUILD)/cases/eco/*; do \
	  cmp $$file tests/cases/$${file#$(ECO_BUILD)/cases/} || exit 1; \
	done

# ==============================================================================
# Function sign-off on the patched RTL
# ==============================================================================

eco-bench: eco-src
	$(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench --out $(ECO_BUILD)/signoff_bench

eco-mutants: eco-src
	$(ECO_SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_mut
