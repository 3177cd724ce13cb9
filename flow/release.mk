###############################################################################
# release.mk  Release run of every sign-off configuration
###############################################################################

# make signoff builds release 1.0 to GDS and its views, checks every
# configuration's power window, and then runs one lane for each layout. A
# lane builds its layout, runs the project's own checks on it and then the
# sign-off command on each of its configurations. Every configuration is
# judged, whatever another lane or an earlier step did, and the run fails
# unless all of them end in SIGNOFF PASS.
RELEASE_DIR := build/release

# Parallelism
# One sign-off run of release 1.5 at 7 cores peaked at 17.3 GB of resident
# memory (run 023a). Two runs at a time leave about 13 GB of the machine's
# 48 GB for the layout lanes beside them, where two at the default of every
# core ran out of memory.
RELEASE_LANES ?= 3
RELEASE_SLOTS ?= 2
RELEASE_CORES ?= 7

# Lanes, longest first, and the configurations that each one judges. A run
# in parts names its lanes, as in make signoff RELEASE_LANE_NAMES='dft root'.
RELEASE_LANE_NAMES := lps dft lp root eco1 fast
release_configs_lps  := lps lps_workload eco2 eco2_workload
release_configs_dft  := dft dft_workload
release_configs_lp   := lp lp_workload
release_configs_root := root
release_configs_eco1 := eco1
release_configs_fast := fast
RELEASE_CONFIGS := $(foreach lane,$(RELEASE_LANE_NAMES),$(release_configs_$(lane)))

# The project's own steps of each lane, as make goals with their variables,
# one goal list to a step, separated by commas
release_steps_root := check CHECK_DEF=$(FLOW_DIR)/final.def PLACED=$(FLOW_DIR)/final.def, \
                      sim_checks POWERDOWN_NETLIST=build/views/$(TOP).v POWERDOWN_DEF=$(FLOW_DIR)/final.def
release_steps_eco1 := eco1 eco1_power_sources, eco1_check, eco1_sims
release_steps_fast := fast fast_power_sources, fast_check, fast_sims
release_steps_lp   := lp lp_power_sources, lp_check, lp_sims, lp_gating
release_steps_lps  := lps lps_power_sources, lps_check, lps_sims, -C $(LPS_DIR) gating
release_steps_eco2 := eco2 eco2_power_sources, eco2_check, eco2_sims, eco2_test
release_steps_dft  := dft dft_power_sources, dft_check, dft_sims, dft_bypass, -C $(DFT_DIR) gating, \
                      -C $(DFT_DIR) saturation_clear, dft_test

release_toml = signoff/$(TOP)$(if $(filter root,$(1)),,_$(1)).toml

.PHONY: signoff release_base $(addprefix release/,$(RELEASE_LANE_NAMES))

# -----------------------------------------------------------------------------
# Run and verdicts
# -----------------------------------------------------------------------------

signoff:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR) && date +%s > $(RELEASE_DIR)/start
	@MAKEFLAGS= $(MAKE) --no-print-directory -k -j$(RELEASE_LANES) $(addprefix release/,$(RELEASE_LANE_NAMES)) \
	    SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || echo "== the lanes' make ended with status $$?"
	@passed=0; failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	    verdict=$$(cat $(RELEASE_DIR)/$$config.verdict 2>/dev/null || echo "not judged: no verdict written"); \
	    case "$$verdict" in "SIGNOFF PASS"*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	    printf '== %-14s %s\n' $$config "$$verdict"; \
	done; \
	for lane in $(RELEASE_LANE_NAMES) base; do \
	    [ ! -s $(RELEASE_DIR)/$$lane.failed ] || sed "s/^/== $$lane: /" $(RELEASE_DIR)/$$lane.failed; \
	done; \
	echo "== $(words $(RELEASE_CONFIGS)) configurations in $$(( $$(date +%s) - $$(cat $(RELEASE_DIR)/start) )) s"; \
	echo "$$passed SIGNOFF PASS, $$failed not"; \
	[ $$failed -eq 0 ] && [ ! -s $(RELEASE_DIR)/base.failed ]

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Release 1.0's layout, the views and the window check come first, with the
# cell models and the pattern generator that several lanes share.
RELEASE_BASE := 'gds views power_sources' windows '$(SIM_DIR)/cells.v atpg_tool'

release_base:
	@for goals in $(RELEASE_BASE); do \
	    echo "== base: make $$goals  $$(date +%T)"; \
	    $(MAKE) --no-print-directory $$goals >> $(RELEASE_DIR)/base.log 2>&1 \
	        || echo "make $$goals failed, see $(RELEASE_DIR)/base.log" >> $(RELEASE_DIR)/base.failed; \
	done

# step LANE GOALS: one step of a lane, which is noted and never stops it
release_step = echo "== $(1): make $(2)  $$(date +%T)"; \
	$(MAKE) --no-print-directory $(2) >> $(RELEASE_DIR)/$(1).log 2>&1 \
	    || echo "make $(2) failed, see $(RELEASE_DIR)/$(1).log" >> $(RELEASE_DIR)/$(1).failed;

# judge LANE CONFIG: the sign-off run of one configuration, when a slot is
# free, with its peak memory. A configuration whose lane had a failed step
# is still judged, and fails.
release_judge = echo "== $(1): signoff $(2)  $$(date +%T)"; \
	python3 scripts/release_slot.py $(RELEASE_DIR)/slots $(RELEASE_SLOTS) \
	    python3 scripts/peak_memory.py $(RELEASE_DIR)/$(2).peak \
	    signoff run $(call release_toml,$(2)) -j $(RELEASE_CORES) $(SIGNOFF_FLAGS) > $(RELEASE_DIR)/$(2).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF ' $(RELEASE_DIR)/$(2).log | tail -1); \
	[ -n "$$verdict" ] || verdict="not judged: no verdict in $(RELEASE_DIR)/$(2).log"; \
	if [ -s $(RELEASE_DIR)/$(1).failed ]; then verdict="not passed, a step of lane $(1) failed: $$verdict"; fi; \
	echo "$$verdict" > $(RELEASE_DIR)/$(2).verdict; echo "== $(2): $$verdict";

# The two configurations of one layout are judged side by side.
$(addprefix release/,$(RELEASE_LANE_NAMES)): release/%: release_base
	@$(foreach goals,$(subst $(comma),$(space),$(subst $(space),+,$(strip $(release_steps_$*)))),\
	    $(call release_step,$*,$(subst +, ,$(goals))))
	@$(foreach config,$(filter-out eco2 eco2_workload,$(release_configs_$*)),($(call release_judge,$*,$(config))) &) wait
	@$(if $(filter lps,$*),$(foreach goals,$(subst $(comma),$(space),$(subst $(space),+,$(strip $(release_steps_eco2)))),\
	    $(call release_step,$*,$(subst +, ,$(goals)))))
	@$(if $(filter lps,$*),$(foreach config,eco2 eco2_workload,($(call release_judge,$*,$(config))) &) wait)
	@true
