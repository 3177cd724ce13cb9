###############################################################################
# patterns.mk  Gate-level simulation of the stuck-at scan patterns
###############################################################################

include tools/sim.mk

SIM_DIR          ?= build/sims
PATTERN_FILE     ?= build/atpg/eco2/yaqui_bpe_stuck.pat
PATTERN_FAULTS   ?= build/atpg/eco2/yaqui_bpe_stuck_faults.txt
PATTERNS_NETLIST ?= build/eco2/build/views/yaqui_bpe.v
PATTERNS_REPORT  ?= build/lps/build/flow/reports/scan_chains.txt
PATTERNS_MACROS  ?= $(wildcard build/eco2/rtl/models/fakeram*.v)
PATTERNS_CELLS   ?= $(SIM_DIR)/cells.v
PATTERNS_OUT     ?= build/patterns/eco2

# A full run takes about 5 minutes for 1100 patterns and 15 for 3000. A
# sample runs the top-up patterns and SAMPLE_BLOCKS blocks of SAMPLE_LENGTH
# random patterns, and needs RANDOM_PATTERNS, the count of random patterns at
# the start of the file, which the file itself does not give.
PATTERNS_MODE    ?= full
RANDOM_PATTERNS  ?=
SAMPLE_BLOCKS    ?= 8
SAMPLE_LENGTH    ?= 16
SAMPLE_SEED      ?= 1
FLIP_SEED        ?= 1
FAULT_SEED       ?= 20
FAULT_COUNT      ?= 20
FAULT_SELECT     ?=
FAULT_SELECTED   ?= 0

.PHONY: patterns_sim patterns_flip patterns_faults

patterns_env = SIMULATE='$(simulate)' CELL_MODELS=$(PATTERNS_CELLS) MACRO_MODELS='$(PATTERNS_MACROS)' \
	RANDOM_PATTERNS=$(RANDOM_PATTERNS) SAMPLE_BLOCKS=$(SAMPLE_BLOCKS) SAMPLE_LENGTH=$(SAMPLE_LENGTH) \
	SAMPLE_SEED=$(SAMPLE_SEED)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

patterns_sim: $(PATTERNS_CELLS)
	@$(patterns_env) scripts/patterns_sim.sh $(PATTERNS_MODE) $(PATTERNS_NETLIST) $(PATTERN_FILE) \
	    $(PATTERNS_REPORT) $(PATTERNS_OUT)/sim

patterns_flip: $(PATTERNS_CELLS)
	@$(patterns_env) FLIP_SEED=$(FLIP_SEED) scripts/patterns_sim.sh $(PATTERNS_MODE) $(PATTERNS_NETLIST) \
	    $(PATTERN_FILE) $(PATTERNS_REPORT) $(PATTERNS_OUT)/flip

patterns_faults: $(PATTERNS_CELLS)
	@$(patterns_env) python3 scripts/plant_faults.py --count $(FAULT_COUNT) --seed $(FAULT_SEED) \
	    $(if $(FAULT_SELECT),--select-driver $(FAULT_SELECT) --select-count $(FAULT_SELECTED)) \
	    $(PATTERNS_NETLIST) $(PATTERN_FAULTS) $(PATTERN_FILE) $(PATTERNS_REPORT) $(PATTERNS_OUT)/faults
