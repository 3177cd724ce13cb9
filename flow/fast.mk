###############################################################################
# fast.mk  Speed grade of release 1.2: revision 1.1 at 1,105.92 MHz
###############################################################################

# The grade implements the RTL of revision 1.1, the release's RTL with the
# patches of eco/eco1, laid out afresh from synthesis at the shorter clock
# period. It works in a copy of the repository under FAST_DIR, with ECO 1's
# patches applied and then the grade's own, so that the copy's scripts build
# and check the grade in the copy's build folder. The release's scripts and
# its build folder stay as they are.
FAST_DIR     := build/fast
FAST_FLOW    := $(FAST_DIR)/build/flow
FAST_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard grade/fast/*.patch)) $(sort $(wildcard tools/grade_fast*.patch))

# The grade takes its pins from release 1.0's floorplan, which places them
# once for the whole flow.
FAST_PINS := $(CURDIR)/$(FLOW_DIR)/floorplan.def

.PHONY: fast_source fast_function fast_ci fast_layout fast_views fast_check fast_sims fast_power_sources fast fast_signoff

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Every committed file is copied again and patched, but for the copy's own
# build folder. Later steps compare contents, so an unchanged file reruns
# nothing.
fast_source:
	@mkdir -p $(FAST_FLOW)/reports
	@find $(FAST_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files | rsync -a --files-from=- ./ $(FAST_DIR)/
	@for patch in $(FAST_PATCHES); do \
	    patch -p1 -s -d $(FAST_DIR) < $$patch || { echo "fast: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(FAST_DIR)/design.json $(FAST_DIR) $(FAST_DIR)/design_root.json
	@echo "fast: copy with $(words $(FAST_PATCHES)) patches in $(FAST_DIR)"

# The grade's function is revision 1.1's: the patched model, the cases
# against their generator, and the sign-off command's function checks on
# the patched RTL and testbench, under the grade's configuration.
fast_function: fast_source
	cd $(FAST_DIR) && python3 model/test_model.py
	cd $(FAST_DIR) && sha256sum tests/cases/*.hex > build/flow/cases.sha \
	    && python3 tests/cases/gen_cases.py > build/flow/cases.log && sha256sum -c --quiet build/flow/cases.sha
	signoff run signoff/$(TOP)_fast.toml --only $(FUNCTION_CHECKS) --out build/signoff_fast_ci

# Synthesis through stitched placement at the grade's clock, with the copy's
# checks of that stage (equivalence, early sign-off, modes, floorplan).
fast_ci: floorplan fast_source
	@$(MAKE) --no-print-directory -C $(FAST_DIR) ci-flow PIN_SOURCE=$(FAST_PINS)

# -----------------------------------------------------------------------------
# Layout, views and the project's own checks
# -----------------------------------------------------------------------------

fast_layout: floorplan fast_source
	@$(MAKE) --no-print-directory -C $(FAST_DIR) gds PIN_SOURCE=$(FAST_PINS)
	@cat $(FAST_FLOW)/reports/final_summary.txt

fast_views: fast_layout
	@$(MAKE) --no-print-directory -C $(FAST_DIR) -o gds views PIN_SOURCE=$(FAST_PINS)

fast_check: fast_layout
	@$(MAKE) --no-print-directory -C $(FAST_DIR) -o detail_place check CHECK_DEF=build/flow/final.def PLACED=build/flow/final.def PIN_SOURCE=$(FAST_PINS)

# Every register is on a chain here, the saturation flag's too: the scan
# shift runs the final netlist with the grade's own chain report.
fast_sims: fast_views
	@$(MAKE) --no-print-directory -C $(FAST_DIR) -o detail_place sim_checks \
	    SCAN_NETLIST=build/views/$(TOP).v \
	    POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=build/flow/final.def

# The grade keeps the release's grid and bumps, so the committed feed
# points must be those of its layout too.
fast_power_sources: fast_layout
	python3 scripts/power_sources.py $(FAST_FLOW)/final.def $(FAST_FLOW)/power_sources.toml
	cmp signoff/power_sources.toml $(FAST_FLOW)/power_sources.toml

fast: fast_views

fast_signoff: fast fast_power_sources
	$(MAKE) --no-print-directory fast_check
	$(MAKE) --no-print-directory fast_sims
	signoff run signoff/$(TOP)_fast.toml $(SIGNOFF_FLAGS)
