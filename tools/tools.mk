###############################################################################
# tools.mk  Commands of the synthesis, layout and equivalence tools
###############################################################################

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
PICTURE_TOOL := openroad

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# synthesize TOP FILE_LIST OUT_DIR
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# layout STAGE: one script of flow/, with its log beside the checkpoint.
layout = $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	&& tools/check_log.sh $(FLOW_DIR)/$(1).log

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# equivalence TOP FILE_LIST NETLIST STAGES DIR: the netlist against the RTL.
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# -----------------------------------------------------------------------------
# Checks and picture
# -----------------------------------------------------------------------------

# check_mode MODE: unconstrained endpoints in one mode, and the log check for
# constraints that match nothing.
check_mode = SDC_MODE=$(1) $(LAYOUT_TOOL) -exit scripts/check_modes.tcl > $(FLOW_DIR)/check_$(1).log 2>&1 \
	&& tools/check_log.sh $(FLOW_DIR)/check_$(1).log && grep -h 'unconstrained endpoints' $(FLOW_DIR)/check_$(1).log

# check SCRIPT: a script of scripts/ on the placed design, its log in the build
# folder and its result lines shown.
check = $(LAYOUT_TOOL) -exit scripts/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E '^(FAIL|$(2))' $(FLOW_DIR)/$(1).log | head -40; exit $$status

picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init tools/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# -----------------------------------------------------------------------------
# ECO gate patches
# -----------------------------------------------------------------------------

# eco_synthesize TOP NETLIST LOG SOURCES: one patch module at the slow corner.
eco_synthesize = $(SYNTH_TOOL) tools/eco_synth.tcl $(1) $(2) $(4) > $(3) 2>&1

# eco2_synthesize TOP NETLIST LOG SOURCES: ECO 2's patch onto spare masters.
eco2_synthesize = $(SYNTH_TOOL) tools/eco2_synth.tcl $(1) $(2) $(4) > $(3) 2>&1
