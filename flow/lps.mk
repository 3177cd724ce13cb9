###############################################################################
# lps.mk  Release 1.4: the low-power part with spare cells
###############################################################################

# Release 1.4 is release 1.3's RTL and flow, laid out afresh on release
# 1.0's die as release 1.3 is, with groups of spare cells fixed over the
# engine and the strip before global placement. Its copy under LPS_DIR
# takes ECO 1's patches, the low-power part's and then its own.
LPS_DIR     := build/lps
LPS_FLOW    := $(LPS_DIR)/build/flow
LPS_PATCHES := $(LP_PATCHES) $(sort $(wildcard lps/*.patch)) $(sort $(wildcard tools/part_lps*.patch))
LPS_PINS    := $(CURDIR)/$(FLOW_DIR)/floorplan.def

.PHONY: lps_source lps_ci lps_layout lps_views lps_check lps_sims lps_power_sources lps_picture lps lps_signoff

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

lps_source:
	@mkdir -p $(LPS_FLOW)/reports
	@find $(LPS_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files | rsync -a --files-from=- ./ $(LPS_DIR)/
	@for patch in $(LPS_PATCHES); do \
	    patch -p1 -s -d $(LPS_DIR) < $$patch || { echo "lps: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(LPS_DIR)/design.json $(LPS_DIR) $(LPS_DIR)/design_root.json
	@echo "lps: copy with $(words $(LPS_PATCHES)) patches in $(LPS_DIR)"

# Synthesis through stitched placement, with the copy's checks of that stage
lps_ci: floorplan lps_source
	@$(MAKE) --no-print-directory -C $(LPS_DIR) ci-flow PIN_SOURCE=$(LPS_PINS)

# -----------------------------------------------------------------------------
# Layout, views and the project's own checks
# -----------------------------------------------------------------------------

lps_layout: floorplan lps_source
	@$(MAKE) --no-print-directory -C $(LPS_DIR) gds PIN_SOURCE=$(LPS_PINS)
	@cat $(LPS_FLOW)/reports/final_summary.txt

lps_views: lps_layout
	@$(MAKE) --no-print-directory -C $(LPS_DIR) -o gds views PIN_SOURCE=$(LPS_PINS)

lps_check: lps_layout
	@$(MAKE) --no-print-directory -C $(LPS_DIR) -o detail_place check CHECK_DEF=build/flow/final.def PLACED=build/flow/final.def PIN_SOURCE=$(LPS_PINS)

# The spare flops are on the chains, so the scan shift runs the final
# netlist with the copy's own chain report.
lps_sims: lps_views
	@$(MAKE) --no-print-directory -C $(LPS_DIR) -o detail_place sim_checks \
	    SCAN_NETLIST=build/views/$(TOP).v \
	    POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=build/flow/final.def

lps_power_sources: lps_layout
	python3 scripts/power_sources.py $(LPS_FLOW)/final.def $(LPS_FLOW)/power_sources.toml
	cmp signoff/power_sources.toml $(LPS_FLOW)/power_sources.toml

# The routed layout with each spare group marked, engine groups red and
# strip groups blue (doc/images/routed_lps.png)
lps_picture: lps_layout
	$(PYTHON_EXE) scripts/picture_spares.py $(LPS_FLOW)/final.gds $(LPS_FLOW)/final.def $(LPS_FLOW)/reports/routed_lps.png

lps: lps_views

# Two configurations of one layout, as for release 1.3: the kernel window
# judges power and drop at the peak, the whole workload run the power goal.
lps_signoff: lps lps_power_sources
	$(MAKE) --no-print-directory lps_check
	$(MAKE) --no-print-directory lps_sims
	$(MAKE) --no-print-directory -C $(LPS_DIR) gating
	signoff run signoff/$(TOP)_lps.toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_lps_workload.toml $(SIGNOFF_FLAGS)
