###############################################################################
# eco2.mk  ECO 2 on release 1.4: saturation flag in ERROR, metal only
###############################################################################

# Revision 1.2 is release 1.4's RTL with the patches of eco/eco2. The copy
# under ECO2_DIR takes every patch of release 1.4 and then ECO 2's, so that
# its scripts build the reference netlist, run the tests and check the
# metal-only layout in its own build folder.
ECO2_DIR     := build/eco2
ECO2_FLOW    := $(ECO2_DIR)/build/flow
ECO2_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard lp/*.patch)) $(sort $(wildcard lps/*.patch)) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2_source eco2_function eco2_synth

# Same rule as the release stages, with the stamps in the ECO's build folder
eco2_if_changed = new=$$($(call hash,$(2))); \
	if [ -f $(ECO2_FLOW)/$(1).stamp ] && [ "$$(cat $(ECO2_FLOW)/$(1).stamp)" = "$$new" ] && [ -f $(3) ]; then \
	    echo "eco2 $(1): inputs unchanged"; \
	else \
	    echo "eco2 $(1): running"; rm -f $(ECO2_FLOW)/$(1).stamp; \
	    $(4) && echo "$$new" > $(ECO2_FLOW)/$(1).stamp; \
	fi

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

eco2_source:
	@mkdir -p $(ECO2_FLOW)/reports $(ECO2_FLOW)/patch
	@find $(ECO2_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files | rsync -a --files-from=- ./ $(ECO2_DIR)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_DIR) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO2_DIR)/design.json $(ECO2_DIR) $(ECO2_DIR)/design_root.json
	@echo "eco2: copy with $(words $(ECO2_PATCHES)) patches in $(ECO2_DIR)"

# The patched model's checks, the patched cases against their generator, and
# the sign-off command's function checks on the patched RTL and testbench
eco2_function: eco2_source
	cd $(ECO2_DIR) && python3 model/test_model.py
	cd $(ECO2_DIR) && sha256sum tests/cases/*.hex > build/flow/cases.sha \
	    && python3 tests/cases/gen_cases.py > build/flow/cases.log && sha256sum -c --quiet build/flow/cases.sha
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff_eco2_ci

# The patched RTL, synthesized as release 1.4 was: the reference of the
# equivalence check
eco2_synth: eco2_source
	@$(MAKE) --no-print-directory -C $(ECO2_DIR) synth
