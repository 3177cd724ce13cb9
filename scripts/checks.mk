###############################################################################
# checks.mk  Scan, unknown-value and power-down simulations
###############################################################################

include tools/sim.mk

SIM_DIR      := build/sims
KIT_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard rtl/models/fakeram*.v)

.PHONY: scan_shift xcheck powerdown powerdown_rtl sim_checks gating

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit has models of its RVT cells only, so the LVT and SLVT cells of the
# netlists get copies under their own names.
$(SIM_DIR)/cells.v: $(wildcard $(KIT_MODELS)/*.v)
	@mkdir -p $(SIM_DIR)
	@test -n "$^" || { echo "no cell models in $(KIT_MODELS)"; exit 1; }
	for vt in R L SL; do \
	    for file in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	        sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $$file; \
	    done; \
	done > $@.new && mv $@.new $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

SCAN_NETLIST      ?= $(FLOW_DIR)/stitch.v
SCAN_REPORT       ?= $(FLOW_DIR)/reports/scan_chains.txt
XCHECK_NETLIST    ?= $(FLOW_DIR)/synth.v
POWERDOWN_NETLIST ?= $(FLOW_DIR)/synth.v
POWERDOWN_DEF     ?=

sim_env = SIMULATE='$(simulate)' CELL_MODELS=$(SIM_DIR)/cells.v MACRO_MODELS='$(MACRO_MODELS)'

scan_shift: $(SIM_DIR)/cells.v
	@$(sim_env) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SIM_DIR)/scan_shift

xcheck: $(SIM_DIR)/cells.v
	@$(sim_env) scripts/xcheck.sh rtl $(SIM_DIR)/xcheck_rtl
	@$(sim_env) scripts/xcheck.sh $(XCHECK_NETLIST) $(SIM_DIR)/xcheck_netlist

powerdown: $(SIM_DIR)/cells.v
	@$(sim_env) scripts/powerdown.sh $(POWERDOWN_NETLIST) $(SIM_DIR)/powerdown $(POWERDOWN_DEF)

powerdown_rtl:
	@$(sim_env) scripts/powerdown.sh rtl $(SIM_DIR)/powerdown_rtl

sim_checks: scan_shift xcheck powerdown powerdown_rtl

# Each memory's clock edges against its accesses, on a design whose memory
# clocks are gated (the low-power part)
gating:
	@$(sim_env) scripts/gating.sh $(SIM_DIR)/gating
