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

.PHONY: eco2_source eco2_function eco2_clear eco2_synth eco2_patch eco2_layout eco2_gds eco2_views eco2_base eco2_check eco2_sims eco2_power_sources eco2 eco2_signoff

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
	signoff run signoff/$(TOP)_eco2.toml --only $(FUNCTION_CHECKS) --out build/signoff_eco2_ci

# The engine cycle of an ERROR clear against a clip, on the patched RTL
eco2_clear: eco2_source
	@$(MAKE) --no-print-directory -C $(ECO2_DIR) saturation_clear

# The patched RTL, synthesized as release 1.4 was: the reference of the
# equivalence check
eco2_synth: eco2_source
	@$(MAKE) --no-print-directory -C $(ECO2_DIR) synth

# -----------------------------------------------------------------------------
# Gate patch and metal-only layout
# -----------------------------------------------------------------------------

# The patch is synthesized onto the spare masters alone.
eco2_patch: eco2_source
	@$(call eco2_if_changed,patch_load,tools/eco2_synth.tcl eco/eco2/load_patch.sv scripts/eco_patch.py,$(ECO2_FLOW)/patch/load.tcl,\
	    $(call eco2_synthesize,yaqui_eco2_load,$(ECO2_FLOW)/patch/load.v,$(ECO2_FLOW)/patch/load.log,eco/eco2/load_patch.sv) \
	    && python3 scripts/eco_patch.py $(ECO2_FLOW)/patch/load.v $(ECO2_FLOW)/patch/load.tcl)

# The script runs in the copy on release 1.4's final database.
ECO2_START := $(LPS_DIR)/build/flow/final.odb

eco2_layout: lps_layout eco2_patch
	@$(call eco2_if_changed,layout,$(ECO2_START) $(ECO2_FLOW)/patch/load.tcl flow/eco2.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(ECO2_FLOW)/final.odb,\
	    (cd $(ECO2_DIR) && ECO_START=$(CURDIR)/$(ECO2_START) ECO_PATCH=build/flow/patch \
	    $(LAYOUT_TOOL) -exit flow/eco2.tcl > build/flow/eco2.log 2>&1 && tools/check_log.sh build/flow/eco2.log))
	@cat $(ECO2_FLOW)/reports/final_summary.txt

eco2_gds: eco2_layout
	@$(call eco2_if_changed,gds,$(ECO2_FLOW)/final.def flow/finish.py tools/backend_tools.mk,$(ECO2_FLOW)/final.gds,\
	    $(call stream,$(ECO2_FLOW)/final.def,$(ECO2_FLOW)/final.gds,$(ECO2_FLOW)/gds.log))

# -----------------------------------------------------------------------------
# Views and the project's own checks on the ECO layout
# -----------------------------------------------------------------------------

eco2_views: eco2_gds
	@$(MAKE) --no-print-directory -C $(ECO2_DIR) -o gds views PIN_SOURCE=$(LPS_PINS) MODE_LIBS='shift off'

# Every cell of release 1.4 keeps its master, place, orientation and status,
# which the sign-off command's frozen check does not compare in full.
eco2_base: eco2_layout
	python3 scripts/check_base.py $(LPS_DIR)/build/flow/final.def $(ECO2_FLOW)/final.def

eco2_check: eco2_layout eco2_base
	@$(MAKE) --no-print-directory -C $(ECO2_DIR) -o detail_place check CHECK_DEF=build/flow/final.def PLACED=build/flow/final.def PIN_SOURCE=$(LPS_PINS)

# The chains are release 1.4's, so its chain report drives the scan shift of
# the ECO netlist.
eco2_sims: eco2_views eco2_synth
	@$(MAKE) --no-print-directory -C $(ECO2_DIR) -o detail_place sim_checks \
	    SCAN_NETLIST=build/views/$(TOP).v SCAN_REPORT=$(CURDIR)/$(LPS_DIR)/build/flow/reports/scan_chains.txt \
	    POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=build/flow/final.def

# The ECO leaves the grid as it was, so the release's feed points stand.
eco2_power_sources: eco2_layout
	python3 scripts/power_sources.py $(ECO2_FLOW)/final.def $(ECO2_FLOW)/power_sources.toml
	cmp signoff/power_sources.toml $(ECO2_FLOW)/power_sources.toml

eco2: eco2_views eco2_synth

eco2_signoff: eco2 eco2_power_sources
	$(MAKE) --no-print-directory eco2_check
	$(MAKE) --no-print-directory eco2_sims
	$(MAKE) --no-print-directory eco2_test
	signoff run signoff/$(TOP)_eco2.toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_eco2_workload.toml $(SIGNOFF_FLAGS)
