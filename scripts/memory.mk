###############################################################################
# memory.mk  March test of the memory macros on a netlist
###############################################################################

include tools/sim.mk

MEMORY_DIR        := build/memtest
MEMORY_NETLIST    ?= build/eco2/build/views/yaqui_bpe.v
MEMORY_MODEL_DIR  ?= build/eco2/rtl/models
MEMORY_MODELS      = $(wildcard $(MEMORY_MODEL_DIR)/fakeram*.v)
MEMORY_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_PROGRAM    := $(MEMORY_DIR)/$(TOP)_march.txt

.PHONY: march_program memory_test memory_faults memory_cases

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# RVT models copied under the LVT and SLVT names, as for the other netlist
# simulations
$(MEMORY_DIR)/cells.v: $(wildcard $(MEMORY_KIT_MODELS)/*.v)
	@mkdir -p $(MEMORY_DIR)
	@test -n "$^" || { echo "no cell models in $(MEMORY_KIT_MODELS)"; exit 1; }
	for vt in R L SL; do \
	    for file in $(MEMORY_KIT_MODELS)/asap7sc7p5t_*.v $(MEMORY_KIT_MODELS)/empty.v; do \
	        sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $$file; \
	    done; \
	done > $@.new && mv $@.new $@

# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------

$(MEMORY_PROGRAM): scripts/march.py
	@mkdir -p $(MEMORY_DIR)
	@python3 scripts/march.py --out $@

march_program: $(MEMORY_PROGRAM)

# -----------------------------------------------------------------------------
# Clean run and faulty macros
# -----------------------------------------------------------------------------

memory_env = SIMULATE='$(simulate)' CELL_MODELS=$(MEMORY_DIR)/cells.v

memory_test: $(MEMORY_DIR)/cells.v $(MEMORY_PROGRAM)
	@$(memory_env) MACRO_MODELS='$(MEMORY_MODELS)' scripts/memory_test.sh pass $(MEMORY_NETLIST) $(MEMORY_PROGRAM) $(MEMORY_DIR)/clean

# Each faulty copy stands in for one macro and runs the March of that
# macro's space only. Every run must end on a read mismatch, and the
# target also needs the clean run to pass. The bridge passes the solid
# background and is there to show the checkerboard pass at work.
MEMORY_FAULTS := bank0_stuck bank1_decoder agen_stuck strm_decoder mac_bridge

fault_bank0_stuck   := --instance 'u_engine/bank[0].u_bank/u_ram1/u_macro' --stuck 0xC3:47:0
fault_bank1_decoder := --instance 'u_engine/bank[1].u_bank/u_ram0/u_macro' --ignore-bit 6
fault_agen_stuck    := --instance 'u_engine/u_prof/u_agen/u_macro' --stuck 0x2D:27:1
fault_strm_decoder  := --instance 'u_engine/u_prof/u_strm/u_macro' --also-writes 0x0A:0x35
fault_mac_bridge    := --instance 'u_engine/u_prof/u_mac/u_macro' --bridge 0x11:4:5

space_bank0_stuck   := bank0
space_bank1_decoder := bank1
space_agen_stuck    := agen
space_strm_decoder  := strm
space_mac_bridge    := mac

# one simulation at a time
.NOTPARALLEL: memory_faults

memory_faults: memory_test $(addprefix memory_fault_,$(MEMORY_FAULTS))
	@echo "MEMORY FAULTS PASS clean run passed, $(words $(MEMORY_FAULTS)) faulty macros each failed the March"

memory_fault_%: $(MEMORY_DIR)/cells.v
	@mkdir -p $(MEMORY_DIR)/$*
	@python3 scripts/faulty_macro.py --netlist $(MEMORY_NETLIST) --models $(MEMORY_MODEL_DIR) \
	    $(fault_$*) --out $(MEMORY_DIR)/$*
	@python3 scripts/march.py --out $(MEMORY_DIR)/$*/march_program.txt --spaces $(space_$*)
	@$(memory_env) MACRO_MODELS='$(MEMORY_MODELS) $(MEMORY_DIR)/$*/fault_model.v' \
	    scripts/memory_test.sh mismatch $(MEMORY_DIR)/$*/yaqui_bpe.v $(MEMORY_DIR)/$*/march_program.txt $(MEMORY_DIR)/$*/sim

# -----------------------------------------------------------------------------
# Malformed and illegal programs
# -----------------------------------------------------------------------------

MEMORY_CASES := $(wildcard tests/cases/march/*.txt)

memory_cases: $(MEMORY_DIR)/cells.v
	@test -n "$(MEMORY_CASES)" || { echo "MARCH FAIL no cases in tests/cases/march"; exit 1; }
	@for case in $(MEMORY_CASES); do \
	    $(memory_env) MACRO_MODELS='$(MEMORY_MODELS)' scripts/memory_test.sh case $(MEMORY_NETLIST) \
	        $$case $(MEMORY_DIR)/cases/$$(basename $$case .txt) || exit 1; \
	done
