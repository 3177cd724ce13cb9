###############################################################################
# dft.mk  Release 1.5: the test-ready part on release 1.4's die
###############################################################################

# Release 1.5 implements revision 1.3, which is revision 1.2 (release 1.4's
# RTL with ECO 2's patches) plus the test logic of dft/. It is laid out
# afresh on release 1.4's die with release 1.4's spare plan. Its copy under
# DFT_DIR takes every patch of revision 1.2 and then its own.
DFT_DIR     := build/dft
DFT_FLOW    := $(DFT_DIR)/build/flow
DFT_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard dft/*.patch)) $(sort $(wildcard tools/part_dft*.patch))
DFT_PINS    := $(CURDIR)/$(FLOW_DIR)/floorplan.def

.PHONY: dft_source

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

dft_source:
	@mkdir -p $(DFT_FLOW)/reports
	@find $(DFT_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files | rsync -a --files-from=- ./ $(DFT_DIR)/
	@for patch in $(DFT_PATCHES); do \
	    patch -p1 -s -d $(DFT_DIR) < $$patch || { echo "dft: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(DFT_DIR)/design.json $(DFT_DIR) $(DFT_DIR)/design_root.json
	@echo "dft: copy with $(words $(DFT_PATCHES)) patches in $(DFT_DIR)"

.PHONY: dft_function dft_ci dft_layout dft_views dft_check dft_sims dft_power_sources dft_picture dft \
        dft_atpg dft_test dft_handoff_stage dft_handoff dft_signoff

# The function with test mode off is revision 1.2's, with the test-mode
# test of the part's own patch beside ECO 2's tests, and the wrappers'
# bypass is checked bit by bit on its own bench.
dft_function: dft_source
	cd $(DFT_DIR) && python3 model/test_model.py
	cd $(DFT_DIR) && sha256sum tests/cases/*.hex > build/flow/cases.sha \
	    && python3 tests/cases/gen_cases.py > build/flow/cases.log && sha256sum -c --quiet build/flow/cases.sha
	$(MAKE) --no-print-directory dft_bypass
	signoff run signoff/$(TOP)_dft.toml --only $(FUNCTION_CHECKS) --out build/signoff_dft_ci

# Synthesis through stitched placement, with the copy's checks of that stage
dft_ci: floorplan dft_source
	@$(MAKE) --no-print-directory -C $(DFT_DIR) ci-flow PIN_SOURCE=$(DFT_PINS)

# -----------------------------------------------------------------------------
# Layout, views and the project's own checks
# -----------------------------------------------------------------------------

dft_layout: floorplan dft_source
	@$(MAKE) --no-print-directory -C $(DFT_DIR) gds PIN_SOURCE=$(DFT_PINS)
	@cat $(DFT_FLOW)/reports/final_summary.txt

# Models of every mode: function at three corners, and shift, capture and
# engine off at three corners each
dft_views: dft_layout
	@$(MAKE) --no-print-directory -C $(DFT_DIR) -o gds views PIN_SOURCE=$(DFT_PINS) MODE_LIBS='shift capture off' SCAN_EN_ARCS=1

dft_check: dft_layout
	@$(MAKE) --no-print-directory -C $(DFT_DIR) -o detail_place check CHECK_DEF=build/flow/final.def PLACED=build/flow/final.def PIN_SOURCE=$(DFT_PINS)

# Scan shift through every chain, four-state reset and the power-down and
# wake of the final netlist
dft_sims: dft_views
	@$(MAKE) --no-print-directory -C $(DFT_DIR) -o detail_place sim_checks \
	    SCAN_NETLIST=build/views/$(TOP).v \
	    POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=build/flow/final.def

dft_power_sources: dft_layout
	python3 scripts/power_sources.py $(DFT_FLOW)/final.def $(DFT_FLOW)/power_sources.toml
	cmp signoff/power_sources.toml $(DFT_FLOW)/power_sources.toml

dft: dft_views

# The routed layout with the test logic marked green, engine spare groups
# red and strip spare groups blue (doc/images/routed_dft.png)
dft_picture: dft_layout
	$(PYTHON_EXE) scripts/picture_dft.py $(DFT_FLOW)/final.gds $(DFT_FLOW)/final.def $(DFT_FLOW)/reports/routed_dft.png

# -----------------------------------------------------------------------------
# Test of release 1.5
# -----------------------------------------------------------------------------

# Patterns from the final netlist with test mode set at power-up, the
# complete search of every aborted fault included
DFT_ATPG := ATPG_NETLIST=$(DFT_DIR)/build/views/$(TOP).v ATPG_CHAINS=$(DFT_FLOW)/reports/scan_chains.txt \
            ATPG_OUT=build/atpg/dft ATPG_POWER_UP=test-mode ATPG_SEARCH=1

dft_atpg: dft_views atpg_tool
	@$(call run_if_changed,dft_atpg,$(DFT_DIR)/build/views/$(TOP).v $(DFT_FLOW)/reports/scan_chains.txt atpg/test_mode.txt atpg/test_mode_dft.txt $(ATPG_SOURCES) $(ATPG_HEADERS) atpg/atpg.mk,build/atpg/dft/$(TOP)_stuck.pat,\
	    $(MAKE) --no-print-directory atpg_run $(DFT_ATPG))

# The patterns through the chains of the final netlist, a flipped bit and
# planted faults (5 of the 25 on the cells that test mode selects, which
# were the macros' shadow), and the March test with test mode off, then the
# hand-off stage that the sign-off run compares with the committed set
DFT_PATTERNS := PATTERN_FILE=build/atpg/dft/$(TOP)_stuck.pat PATTERN_FAULTS=build/atpg/dft/$(TOP)_stuck_faults.txt \
                PATTERNS_NETLIST=$(DFT_DIR)/build/views/$(TOP).v PATTERNS_REPORT=$(DFT_FLOW)/reports/scan_chains.txt \
                PATTERNS_MACROS='$(wildcard $(DFT_DIR)/rtl/models/fakeram*.v)' PATTERNS_OUT=build/patterns/dft \
                FAULT_COUNT=25 FAULT_SELECT=u_aon/test_mode_feed FAULT_SELECTED=5
DFT_MEMORY   := MEMORY_NETLIST=$(DFT_DIR)/build/views/$(TOP).v MEMORY_MODEL_DIR=$(DFT_DIR)/rtl/models \
                MEMORY_DIR=build/memtest/dft

dft_test: dft_atpg
	$(MAKE) --no-print-directory -j3 --output-sync=target -o atpg -o eco2_views -o dft_views $(DFT_PATTERNS) $(DFT_MEMORY) \
	    patterns_sim patterns_flip patterns_faults memory_faults memory_cases
	$(MAKE) --no-print-directory dft_handoff_stage

# Memory wrappers' bypass and read-back on the copy as it stands, because
# dft_source would delete it under the runs that read it
BYPASS_DIR     := build/bypass
BYPASS_SOURCES := $(addprefix $(DFT_DIR)/rtl/models/,fakeram_256x64.v fakeram7_64x28.v fakeram7_64x21.v ICGx1_ASAP7_75t_R.v) \
                  $(addprefix $(DFT_DIR)/rtl/,yaqui_clock_gate.sv yaqui_ram_256x64.sv yaqui_ram_64x28.sv yaqui_ram_64x21.sv) \
                  tests/bypass_tb.sv

.PHONY: dft_bypass

dft_bypass:
	@test -d $(DFT_DIR)/rtl || { echo "BYPASS FAIL no RTL in $(DFT_DIR)/rtl, make dft_source copies it"; exit 1; }
	@mkdir -p $(BYPASS_DIR)
	@for file in $(BYPASS_SOURCES); do \
	    test -s $$file || { echo "BYPASS FAIL $$file missing" >&2; exit 1; }; echo $$file; \
	done > $(BYPASS_DIR)/files.f
	@$(simulate) -f $(BYPASS_DIR)/files.f --top bypass_tb > $(BYPASS_DIR)/sim.log 2>&1; status=$$?; \
	    result=$$(grep -E '^BYPASS (PASS|FAIL)' $(BYPASS_DIR)/sim.log | head -1); \
	    [ -n "$$result" ] || result="BYPASS FAIL simulation ended with status $$status and no result, see $(BYPASS_DIR)/sim.log"; \
	    echo "$$result"; \
	    case "$$result" in "BYPASS PASS"*) [ $$status -eq 0 ] ;; *) exit 1 ;; esac

DFT_HANDOFF := HANDOFF_DIR=handoff/1.5 HANDOFF_STAGE=build/handoff/1.5 HANDOFF_VIEWS=$(DFT_DIR)/build/views \
               HANDOFF_ATPG=build/atpg/dft HANDOFF_MEMORY=build/memtest/dft \
               HANDOFF_MODELS='$(foreach corner,ss tt ff,$(TOP)_$(corner).lib) $(foreach mode,shift capture off,$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).lib))' \
               HANDOFF_NOTE='Generated by make dft_handoff (flow/dft.mk) from the views of make dft_views. Do not edit.'

dft_handoff_stage:
	@$(MAKE) --no-print-directory handoff_stage $(DFT_HANDOFF)

dft_handoff: dft_handoff_stage
	@$(MAKE) --no-print-directory handoff $(DFT_HANDOFF)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Two configurations of one layout, as for release 1.4: the kernel window
# judges power, drop and the hand-off set, the whole workload run the power
# goal.
dft_signoff: dft dft_power_sources
	$(MAKE) --no-print-directory dft_check
	$(MAKE) --no-print-directory dft_sims
	$(MAKE) --no-print-directory dft_bypass
	$(MAKE) --no-print-directory -C $(DFT_DIR) gating
	$(MAKE) --no-print-directory -C $(DFT_DIR) saturation_clear
	$(MAKE) --no-print-directory dft_test
	signoff run signoff/$(TOP)_dft.toml $(SIGNOFF_FLAGS)
	signoff run signoff/$(TOP)_dft_workload.toml $(SIGNOFF_FLAGS)
