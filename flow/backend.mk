###############################################################################
# backend.mk  Clock tree, routing, ECO and GDS of yaqui_bpe
###############################################################################

include tools/backend_tools.mk

.PHONY: cts route eco gds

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
