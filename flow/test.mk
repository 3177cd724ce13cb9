###############################################################################
# test.mk  Scan patterns and memory test of release 1.4.1
###############################################################################

include atpg/atpg.mk
include scripts/patterns.mk
include scripts/memory.mk
include scripts/redundant.mk
include flow/handoff.mk

.PHONY: atpg eco2_test test_ci

# -----------------------------------------------------------------------------
# Release 1.4.1
# -----------------------------------------------------------------------------

# The patterns are made again only when the final netlist, the chains, the
# test mode or the generator change. Release 1.4.1's set is made as in
# run 017: functional power-up, and no complete search of the aborted faults,
# so that its patterns stay the hand-off's.
atpg: eco2_views atpg_tool
	@$(call eco2_if_changed,atpg,$(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_TEST_MODE) $(ATPG_SOURCES) $(ATPG_HEADERS) atpg/atpg.mk,$(ATPG_OUT)/$(TOP)_stuck.pat,\
	    $(MAKE) --no-print-directory atpg_run ATPG_POWER_UP=functional ATPG_SEARCH=0)

patterns_sim patterns_flip patterns_faults: atpg

memory_test memory_faults memory_cases: eco2_views

# The simulations side by side, then the hand-off stage that the sign-off
# run compares with the committed set
eco2_test: atpg
	$(MAKE) --no-print-directory -j3 --output-sync=target -o atpg -o eco2_views \
	    patterns_sim patterns_flip patterns_faults memory_faults memory_cases
	$(MAKE) --no-print-directory handoff_stage

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Release 1.0's placed netlist, with its own chains and macro models: a
# whole pattern set with a draw of it simulated, and the memory test. The
# CI set is made with one retry pass at the first backtrack limit, and the
# complete search after it, and 16 blocks of 16 patterns drawn with seed 1
# are simulated. make signoff simulates every pattern of the hand-off sets.
CI_NETLIST := $(FLOW_DIR)/detail_place.v
CI_CHAINS  := $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: memory_ci

test_ci: detail_place
	$(MAKE) --no-print-directory atpg_run ATPG_NETLIST=$(CI_NETLIST) ATPG_CHAINS=$(CI_CHAINS) ATPG_OUT=build/atpg/ci \
	    ATPG_FLAGS='--retry-restarts 0 --retry-limit 256'
	$(MAKE) --no-print-directory -o atpg patterns_sim PATTERNS_NETLIST=$(CI_NETLIST) \
	    PATTERN_FILE=build/atpg/ci/$(TOP)_stuck.pat PATTERNS_REPORT=$(CI_CHAINS) \
	    PATTERNS_MACROS='$(MACRO_MODELS)' PATTERNS_OUT=build/patterns/ci \
	    PATTERNS_MODE=draw SAMPLE_BLOCKS=16 SAMPLE_LENGTH=16 SAMPLE_SEED=1

memory_ci: detail_place
	$(MAKE) --no-print-directory -o eco2_views memory_test MEMORY_NETLIST=$(CI_NETLIST) MEMORY_MODEL_DIR=rtl/models
