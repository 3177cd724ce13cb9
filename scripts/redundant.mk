###############################################################################
# redundant.mk  Causes and sampled proofs of redundant faults
###############################################################################

# Release 1.4.1 by default. Release 1.5 takes its own netlist, fault list and
# test-mode register:
#   make redundant_proof REDUNDANT_NETLIST=build/dft/build/views/yaqui_bpe.v \
#       REDUNDANT_FAULTS=build/atpg/dft/yaqui_bpe_stuck_faults.txt \
#       REDUNDANT_TEST_MODE='atpg/test_mode.txt atpg/test_mode_dft.txt' REDUNDANT_OUT=build/atpg/red_15
REDUNDANT_NETLIST   ?= build/eco2/build/views/yaqui_bpe.v
REDUNDANT_FAULTS    ?= build/atpg/red_141/yaqui_bpe_stuck_faults.txt
REDUNDANT_COVERAGE  ?= $(patsubst %_faults.txt,%_coverage.rpt,$(REDUNDANT_FAULTS))
REDUNDANT_TEST_MODE ?= atpg/test_mode.txt
REDUNDANT_OUT       ?= build/atpg/red_141
REDUNDANT_TOP       ?= yaqui_bpe

# Capture holds these ports, and the controller flops that the coverage
# report proves constant.
REDUNDANT_HOLD   ?= scan_en=0 pwr_req=1 hresetn=1
REDUNDANT_CLOCKS ?= clk hclk

REDUNDANT_SAMPLE   ?= 60
REDUNDANT_SEED     ?= 17
REDUNDANT_CONTROLS ?= 2
REDUNDANT_CAUSE    ?=
REDUNDANT_EXPECT   ?=
REDUNDANT_JOBS     ?= 4
REDUNDANT_BUDGET   ?= 600

# A proof with one solver thread still runs its parser and certificate
# checker beside it, about 2.5 cores in all, so the proofs are pinned to a
# set of cores to keep within their share of the machine.
REDUNDANT_CPUS     ?= 0-3

REDUNDANT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REDUNDANT_LIBS    := $(foreach kind,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,\
                         $(wildcard $(REDUNDANT_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib*))) \
                     $(wildcard $(REDUNDANT_LIB_DIR)/fakeram*.lib)
redundant_inputs   = --netlist $(REDUNDANT_NETLIST) --faults $(REDUNDANT_FAULTS) --top $(REDUNDANT_TOP) \
                     $(if $(REDUNDANT_COVERAGE),--coverage $(REDUNDANT_COVERAGE)) \
                     $(foreach file,$(REDUNDANT_TEST_MODE),--test-mode $(file)) \
                     $(foreach hold,$(REDUNDANT_HOLD),--hold $(hold)) \
                     $(foreach lib,$(REDUNDANT_LIBS),--lib $(lib))
redundant_proof_dir = $(REDUNDANT_OUT)/proof$(if $(REDUNDANT_CAUSE),_$(REDUNDANT_CAUSE))

.PHONY: redundant_report redundant_proof redundant_selftest

# -----------------------------------------------------------------------------
# Causes by cell type, and joined-input cells of the whole netlist
# -----------------------------------------------------------------------------

redundant_report:
	@test -n "$(strip $(REDUNDANT_LIBS))" || { echo "REDUNDANT FAIL no Liberty files under $(REDUNDANT_LIB_DIR)"; exit 1; }
	python3 scripts/redundant_faults.py report $(redundant_inputs) \
	    $(if $(REDUNDANT_EXPECT),--expect $(REDUNDANT_EXPECT)) --out $(REDUNDANT_OUT)

# -----------------------------------------------------------------------------
# Sample proven with the equivalence checker under the test constraints
# -----------------------------------------------------------------------------

# REDUNDANT_CAUSE draws from that cause of the report's causes file alone,
# and takes all of them when the cause has fewer than REDUNDANT_SAMPLE.
redundant_proof:
	@test -n "$(strip $(REDUNDANT_LIBS))" || { echo "REDUNDANT FAIL no Liberty files under $(REDUNDANT_LIB_DIR)"; exit 1; }
	rm -rf $(redundant_proof_dir)
	python3 scripts/redundant_faults.py sample $(redundant_inputs) --count $(REDUNDANT_SAMPLE) \
	    --seed $(REDUNDANT_SEED) --controls $(REDUNDANT_CONTROLS) \
	    $(if $(REDUNDANT_CAUSE),--cause $(REDUNDANT_CAUSE) --causes $(REDUNDANT_OUT)/redundant_causes.txt) \
	    --out $(redundant_proof_dir)
	taskset -c $(REDUNDANT_CPUS) tools/redundant_proof.sh $(redundant_proof_dir) $(REDUNDANT_JOBS) $(REDUNDANT_BUDGET) $(REDUNDANT_TOP) \
	    '$(REDUNDANT_CLOCKS)' '$(REDUNDANT_HOLD)' $(REDUNDANT_LIBS)
	python3 scripts/redundant_faults.py tally $(if $(REDUNDANT_COVERAGE),--coverage $(REDUNDANT_COVERAGE)) \
	    --out $(redundant_proof_dir)

# -----------------------------------------------------------------------------
# Small case
# -----------------------------------------------------------------------------

# Every cause once, each fault proven, and three detected faults refuted, one
# of them only by a scan load that capture cannot reach.
redundant_tiny_vars = REDUNDANT_NETLIST=tests/cases/redundant/tiny.v \
    REDUNDANT_FAULTS=tests/cases/redundant/tiny_faults.txt REDUNDANT_COVERAGE= \
    REDUNDANT_TOP=redundant_tiny REDUNDANT_HOLD='scan_en=0 pwr_req=1' REDUNDANT_CLOCKS=clk \
    REDUNDANT_OUT=build/atpg/red_tiny

redundant_selftest:
	$(MAKE) --no-print-directory redundant_report $(redundant_tiny_vars) \
	    REDUNDANT_EXPECT=tests/cases/redundant/tiny_expect.txt
	$(MAKE) --no-print-directory redundant_proof $(redundant_tiny_vars) REDUNDANT_SAMPLE=16 \
	    REDUNDANT_CONTROLS=3 REDUNDANT_BUDGET=60
