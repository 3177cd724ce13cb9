###############################################################################
# eco1.mk  ECO 1 on the release layout: lane saturation flag
###############################################################################

# The release's RTL and scripts stay as they are. The ECO works in a copy of
# the repository under ECO1_DIR with the patches of eco/eco1 applied, so
# that the copy's own scripts build and check the ECO layout in its build
# folder.
ECO1_DIR     := build/eco1
ECO1_FLOW    := $(ECO1_DIR)/build/flow
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := eco/eco1/lane_patch.sv eco/eco1/load_patch.sv

.PHONY: eco1_source eco1_synth eco1_patch eco1_layout eco1_gds eco1_views eco1_check eco1_sims eco1_power_sources eco1 eco1_signoff eco1_function

# Same rule as the release stages, with the stamps in the ECO's build folder
eco1_if_changed = new=$$($(call hash,$(2))); \
	if [ -f $(ECO1_FLOW)/$(1).stamp ] && [ "$$(cat $(ECO1_FLOW)/$(1).stamp)" = "$$new" ] && [ -f $(3) ]; then \
	    echo "eco1 $(1): inputs unchanged"; \
	else \
	    echo "eco1 $(1): running"; rm -f $(ECO1_FLOW)/$(1).stamp; \
	    $(4) && echo "$$new" > $(ECO1_FLOW)/$(1).stamp; \
	fi

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Every committed file is copied again and patched, but for the copy's own
# build folder. Later steps compare contents, so an unchanged file reruns
# nothing.
eco1_source:
	@mkdir -p $(ECO1_FLOW)/reports $(ECO1_FLOW)/patch
	@find $(ECO1_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files | rsync -a --files-from=- ./ $(ECO1_DIR)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -d $(ECO1_DIR) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO1_DIR)/design.json $(ECO1_DIR) $(ECO1_DIR)/design_root.json
	@echo "eco1: copy with $(words $(ECO1_PATCHES)) patches in $(ECO1_DIR)"

# The patched model's checks, the patched cases against their generator, and
# the sign-off command's function checks on the patched RTL and testbench
eco1_function: eco1_source
	cd $(ECO1_DIR) && python3 model/test_model.py
	cd $(ECO1_DIR) && sha256sum tests/cases/*.hex > build/flow/cases.sha \
	    && python3 tests/cases/gen_cases.py > build/flow/cases.log && sha256sum -c --quiet build/flow/cases.sha
	signoff run signoff/$(TOP)_eco1.toml --only $(FUNCTION_CHECKS) --out build/signoff_eco1_ci

# The patched RTL, synthesized as the release was: the reference of the
# equivalence check
eco1_synth: eco1_source
	@$(MAKE) --no-print-directory -C $(ECO1_DIR) synth

# -----------------------------------------------------------------------------
# Gate patch and layout
# -----------------------------------------------------------------------------

eco1_patch: eco1_source
	@$(call eco1_if_changed,patch_lane,tools/eco_synth.tcl eco/eco1/lane_patch.sv $(ECO1_DIR)/rtl/yaqui_lane_scale.sv scripts/eco_patch.py,$(ECO1_FLOW)/patch/lane.tcl,\
	    $(call eco_synthesize,yaqui_eco1_lane,$(ECO1_FLOW)/patch/lane.v,$(ECO1_FLOW)/patch/lane.log,eco/eco1/lane_patch.sv $(ECO1_DIR)/rtl/yaqui_lane_scale.sv) \
	    && python3 scripts/eco_patch.py $(ECO1_FLOW)/patch/lane.v $(ECO1_FLOW)/patch/lane.tcl)
	@$(call eco1_if_changed,patch_load,tools/eco_synth.tcl eco/eco1/load_patch.sv scripts/eco_patch.py,$(ECO1_FLOW)/patch/load.tcl,\
	    $(call eco_synthesize,yaqui_eco1_load,$(ECO1_FLOW)/patch/load.v,$(ECO1_FLOW)/patch/load.log,eco/eco1/load_patch.sv) \
	    && python3 scripts/eco_patch.py $(ECO1_FLOW)/patch/load.v $(ECO1_FLOW)/patch/load.tcl)

# The script runs in the copy on the release's final database.
eco1_layout: eco eco1_patch
	@$(call eco1_if_changed,layout,$(FLOW_DIR)/final.odb $(ECO1_FLOW)/patch/lane.tcl $(ECO1_FLOW)/patch/load.tcl flow/eco1.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(ECO1_FLOW)/final.odb,\
	    (cd $(ECO1_DIR) && ECO_START=$(CURDIR)/$(FLOW_DIR)/final.odb ECO_PATCH=build/flow/patch \
	    $(LAYOUT_TOOL) -exit flow/eco1.tcl > build/flow/eco1.log 2>&1 && tools/check_log.sh build/flow/eco1.log))
	@cat $(ECO1_FLOW)/reports/final_summary.txt

eco1_gds: eco1_layout
	@$(call eco1_if_changed,gds,$(ECO1_FLOW)/final.def flow/finish.py tools/backend_tools.mk,$(ECO1_FLOW)/final.gds,\
	    $(call stream,$(ECO1_FLOW)/final.def,$(ECO1_FLOW)/final.gds,$(ECO1_FLOW)/gds.log))

# -----------------------------------------------------------------------------
# Views and the project's own checks on the ECO layout
# -----------------------------------------------------------------------------

eco1_views: eco1_gds
	@$(MAKE) --no-print-directory -C $(ECO1_DIR) -o gds views

# The ECO's 16 new registers stay off the chains (plan section 11.3).
ECO1_UNSCANNED := ^u_engine/(lane\[[0-2]\]\.built\.u_lane/(clipped|r_enable|m[1-3]_enable)|u_load/saturated)\$$

eco1_check: eco1_layout
	@$(MAKE) --no-print-directory -C $(ECO1_DIR) -o detail_place check CHECK_DEF=build/flow/final.def PLACED=build/flow/final.def SCAN_EXEMPT='$(ECO1_UNSCANNED)'

# The new registers stay off the chains, so the release's chain report
# still describes every chain of the ECO netlist.
eco1_sims: eco1_views eco1_synth
	@$(MAKE) --no-print-directory -C $(ECO1_DIR) -o detail_place sim_checks \
	    SCAN_NETLIST=build/views/$(TOP).v SCAN_REPORT=$(CURDIR)/$(FLOW_DIR)/reports/scan_chains.txt \
	    POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=build/flow/final.def

# The ECO leaves the grid as it was, so the release's feed points stand.
eco1_power_sources: eco1_layout
	python3 scripts/power_sources.py $(ECO1_FLOW)/final.def $(ECO1_FLOW)/power_sources.toml
	cmp signoff/power_sources.toml $(ECO1_FLOW)/power_sources.toml

eco1: eco1_views eco1_synth

eco1_signoff: eco1 eco1_power_sources
	$(MAKE) --no-print-directory eco1_check
	$(MAKE) --no-print-directory eco1_sims
	signoff run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS)
