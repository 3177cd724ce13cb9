###############################################################################
# atpg.mk  Stuck-at ATPG build, self-test and runs
###############################################################################

ATPG_DIR     := build/atpg
ATPG_BIN     := $(ATPG_DIR)/bin/yaqui_atpg
ATPG_SOURCES := $(wildcard atpg/src/*.cpp)
ATPG_HEADERS := $(wildcard atpg/src/*.h)
ATPG_OBJECTS := $(patsubst atpg/src/%.cpp,$(ATPG_DIR)/obj/%.o,$(ATPG_SOURCES))
ATPG_CXX     := g++ -O2 -std=c++17 -pthread -Wall -Wextra

ATPG_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_LIBS    ?= $(foreach kind,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,\
                    $(wildcard $(ATPG_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib*))) \
                $(wildcard $(ATPG_LIB_DIR)/fakeram*.lib)

ATPG_NETLIST   ?= build/eco2/build/views/yaqui_bpe.v
ATPG_CHAINS    ?= build/lps/build/flow/reports/scan_chains.txt
ATPG_POWER_UP  ?= functional
ATPG_TEST_MODE ?= atpg/test_mode.txt $(if $(filter test-mode,$(ATPG_POWER_UP)),atpg/test_mode_dft.txt)
ATPG_SEARCH    ?= 1
ATPG_OUT       ?= $(ATPG_DIR)/eco2
ATPG_THREADS   ?= 6
ATPG_SEED      ?= 1
ATPG_FLAGS     ?=

.PHONY: atpg_tool atpg_selftest atpg_run

# -----------------------------------------------------------------------------
# Tool
# -----------------------------------------------------------------------------

atpg_tool: $(ATPG_BIN)

$(ATPG_DIR)/obj/%.o: atpg/src/%.cpp $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	$(ATPG_CXX) -c $< -o $@

$(ATPG_BIN): $(ATPG_OBJECTS)
	@mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_OBJECTS) -o $@ -lz

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

atpg_run: $(ATPG_BIN)
	@test -n "$(strip $(ATPG_LIBS))" || { echo "ATPG FAIL: no Liberty files under $(ATPG_LIB_DIR)"; exit 1; }
	@test -s $(ATPG_NETLIST) || { echo "ATPG FAIL: netlist $(ATPG_NETLIST) missing"; exit 1; }
	@test -s $(ATPG_CHAINS) || { echo "ATPG FAIL: chain report $(ATPG_CHAINS) missing"; exit 1; }
	@case "$(ATPG_POWER_UP)" in functional|test-mode) ;; \
	    *) echo "ATPG FAIL: ATPG_POWER_UP is $(ATPG_POWER_UP), expected functional or test-mode"; exit 1 ;; esac
	@case "$(ATPG_SEARCH)" in 0|1) ;; *) echo "ATPG FAIL: ATPG_SEARCH is $(ATPG_SEARCH), expected 0 or 1"; exit 1 ;; esac
	@mkdir -p $(ATPG_OUT)
	@echo "atpg: $(ATPG_NETLIST) to $(ATPG_OUT)"
	@$(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
	    $(foreach file,$(ATPG_TEST_MODE),--test-mode $(file)) --power-up $(ATPG_POWER_UP) \
	    $(if $(filter 0,$(ATPG_SEARCH)),--no-search) \
	    $(foreach lib,$(ATPG_LIBS),--lib $(lib)) --out $(ATPG_OUT) \
	    --threads $(ATPG_THREADS) --seed $(ATPG_SEED) $(ATPG_FLAGS)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

atpg_selftest: $(ATPG_BIN)
	@ATPG_BIN=$(ATPG_BIN) ATPG_LIBS='$(strip $(ATPG_LIBS))' atpg/selftest.sh tests/cases/atpg $(ATPG_DIR)/selftest
