###############################################################################
# backend.mk  Clock tree, routing, ECO, GDS and views of yaqui_bpe
###############################################################################

include tools/backend_tools.mk

.PHONY: cts route eco gds views

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

cts: detail_place
	@$(call run_if_changed,cts,$(FLOW_DIR)/detail_place.odb flow/cts.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/cts.odb,$(call layout,cts))

route: cts
	@$(call run_if_changed,route,$(FLOW_DIR)/cts.odb flow/route.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/route.odb,$(call layout,route))

eco: route
	@$(call run_if_changed,eco,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef flow/eco.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/final.odb,$(call layout,eco))

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

gds: eco
	@$(call run_if_changed,gds,$(FLOW_DIR)/final.def flow/finish.py tools/backend_tools.mk,$(FLOW_DIR)/final.gds,\
	    $(call stream,$(FLOW_DIR)/final.def,$(FLOW_DIR)/final.gds,$(FLOW_DIR)/gds.log))

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

VIEWS_DIR   := build/views
VIEW_INPUTS := $(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_SCRIPTS) tools/backend_tools.mk
SDC_VIEWS   := $(foreach mode,$(MODES),$(foreach corner,ss ff tt,$(mode)_$(corner)))

# Timing models of further modes are built only for a release that names
# them, as in make views MODE_LIBS='shift off'.
MODE_LIBS   ?=
MODE_VIEWS  := $(foreach mode,$(MODE_LIBS),$(foreach corner,ss ff tt,$(mode)_$(corner)))

$(VIEWS_DIR):
	mkdir -p $(VIEWS_DIR)

# The timing models and the SDC of each mode and corner read the parasitics
# that the abstract step writes. Each session of a list runs in a subshell of
# its own, so that a failed one stops the target.
views: gds | $(VIEWS_DIR)
	@$(call run_if_changed,views_abstract,$(VIEW_INPUTS),$(VIEWS_DIR)/$(TOP).spef,$(call view,abstract))
	@$(call run_if_changed,views_ss,$(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP).spef $(CONSTRAINTS),$(VIEWS_DIR)/$(TOP)_ss.lib,$(call view,ss))
	@$(call run_if_changed,views_ff,$(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP).spef $(CONSTRAINTS),$(VIEWS_DIR)/$(TOP)_ff.lib,$(call view,ff))
	@$(call run_if_changed,views_tt,$(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP).spef $(CONSTRAINTS),$(VIEWS_DIR)/$(TOP)_tt.lib,$(call view,tt))
	@$(foreach sdc,$(SDC_VIEWS),($(call run_if_changed,views_sdc_$(sdc),$(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP).spef $(CONSTRAINTS),$(VIEWS_DIR)/$(TOP)_$(sdc).sdc,$(call view,sdc_$(sdc)))) &&) true
	@$(foreach lib,$(MODE_VIEWS),($(call run_if_changed,views_$(lib),$(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP).spef $(CONSTRAINTS),$(VIEWS_DIR)/$(TOP)_$(lib).lib,$(call view,$(lib)))) &&) true
	@$(call run_if_changed,views_gds,$(FLOW_DIR)/final.gds,$(VIEWS_DIR)/$(TOP).gds,cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds)
	@$(call run_if_changed,views_upf,upf/$(TOP).upf,$(VIEWS_DIR)/$(TOP).upf,cp upf/$(TOP).upf $(VIEWS_DIR)/$(TOP).upf)
	@python3 scripts/check_views.py $(VIEWS_DIR) $(FLOW_DIR)/final.def upf/$(TOP).upf $(MODE_LIBS)

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

.PHONY: stage_paths

# Worst routed path of the pipeline stages P, X, R, W and M2 at SS
stage_paths: eco
	$(LAYOUT_TOOL) -exit scripts/stage_paths.tcl > $(FLOW_DIR)/stage_paths.log 2>&1 || { tail -5 $(FLOW_DIR)/stage_paths.log; exit 1; }
	@cat $(FLOW_DIR)/reports/stage_paths.txt

.PHONY: macro_slack

# Worst setup path out of and into each macro at SS, with the views'
# parasitics and propagated clocks
macro_slack: views
	$(LAYOUT_TOOL) -threads 4 -exit scripts/macro_slack.tcl > $(FLOW_DIR)/macro_slack.log 2>&1 || { tail -5 $(FLOW_DIR)/macro_slack.log; exit 1; }
	@cat $(FLOW_DIR)/reports/macro_slack.txt
