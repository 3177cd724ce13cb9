###############################################################################
# lp.mk  Low-power part of release 1.3: revision 1.1 at 983.04 MHz with the
#        memories' clocks gated
###############################################################################

# The part implements the RTL of revision 1.1, the release's RTL with the
# patches of eco/eco1, plus the power patch of lp/, laid out afresh from
# synthesis at the specification's clock on release 1.0's die. It works in a
# copy of the repository under LP_DIR, with ECO 1's patches applied and then
# the part's own, so that the copy's scripts build and check the part in the
# copy's build folder. The other releases' scripts and build folders stay as
# they are.
LP_DIR     := build/lp
LP_FLOW    := $(LP_DIR)/build/flow
LP_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard lp/*.patch)) $(sort $(wildcard tools/part_lp*.patch))

# The part takes its pins from release 1.0's floorplan, which places them
# once for the whole flow.
LP_PINS := $(CURDIR)/$(FLOW_DIR)/floorplan.def

.PHONY: lp_source lp_function lp_gating lp_ci lp_layout lp_views lp_check lp_sims lp_power_sources lp lp_signoff

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Every committed file is copied again and patched, but for the copy's own
# build folder. Later steps compare contents, so an unchanged file reruns
# nothing.
lp_source:
	@mkdir -p $(LP_FLOW)/reports
	@find $(LP_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files | rsync -a --files-from=- ./ $(LP_DIR)/
	@for patch in $(LP_PATCHES); do \
	    patch -p1 -s -d $(LP_DIR) < $$patch || { echo "lp: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(LP_DIR)/design.json $(LP_DIR) $(LP_DIR)/design_root.json
	@echo "lp: copy with $(words $(LP_PATCHES)) patches in $(LP_DIR)"

# The part's function is revision 1.1's: the model, the cases against their
# generator, and the sign-off command's function checks on the patched RTL
# and testbench, under the part's configuration. The power patch changes
# nothing under model/ and no case.
lp_function: lp_source lp_gating
	cd $(LP_DIR) && python3 model/test_model.py
	cd $(LP_DIR) && sha256sum tests/cases/*.hex > build/flow/cases.sha \
	    && python3 tests/cases/gen_cases.py > build/flow/cases.log && sha256sum -c --quiet build/flow/cases.sha
	signoff run signoff/$(TOP)_lp.toml --only $(FUNCTION_CHECKS) --out build/signoff_lp_ci

# Each memory's clock edges against its accesses, on the part's RTL
lp_gating: lp_source
	@$(MAKE) --no-print-directory -C $(LP_DIR) gating

# Synthesis through stitched placement, with the copy's checks of that stage
# (equivalence, early sign-off, modes, floorplan).
lp_ci: floorplan lp_source
	@$(MAKE) --no-print-directory -C $(LP_DIR) ci-flow PIN_SOURCE=$(LP_PINS)

# -----------------------------------------------------------------------------
# Layout, views and the project's own checks
# -----------------------------------------------------------------------------

lp_layout: floorplan lp_source
	@$(MAKE) --no-print-directory -C $(LP_DIR) gds PIN_SOURCE=$(LP_PINS)
	@cat $(LP_FLOW)/reports/final_summary.txt

lp_views: lp_layout
	@$(MAKE) --no-print-directory -C $(LP_DIR) -o gds views PIN_SOURCE=$(LP_PINS)

lp_check: lp_layout
	@$(MAKE) --no-print-directory -C $(LP_DIR) -o detail_place check CHECK_DEF=build/flow/final.def PLACED=build/flow/final.def PIN_SOURCE=$(LP_PINS)

# Every register is on a chain, the saturation flag's too: the scan shift
# runs the final netlist with the part's own chain report.
lp_sims: lp_views
	@$(MAKE) --no-print-directory -C $(LP_DIR) -o detail_place sim_checks \
	    SCAN_NETLIST=build/views/$(TOP).v \
	    POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=build/flow/final.def

# The part keeps the release's grid and bumps, so the committed feed points
# must be those of its layout too.
lp_power_sources: lp_layout
	python3 scripts/power_sources.py $(LP_FLOW)/final.def $(LP_FLOW)/power_sources.toml
	cmp signoff/power_sources.toml $(LP_FLOW)/power_sources.toml

lp: lp_views

# The part has two configurations of one layout: the kernel window judges
# power and drop at the peak, the whole workload run the power goal.
lp_signoff: lp lp_power_sources
	$(MAKE) --no-print-directory lp_check
	$(MAKE) --no-print-directory lp_sims
	$(MAKE) --no-print-directory lp_gating
	signoff run signoff/$(TOP)_lp.toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_lp_workload.toml $(SIGNOFF_FLAGS)
