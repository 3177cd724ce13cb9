###############################################################################
# Makefile  Synthesis, floorplan and placement of yaqui_bpe
###############################################################################

TOP       := yaqui_bpe
FLOW_DIR  := build/flow
STAGES    := floorplan pdn scan_swap global_place stitch detail_place
export FLOW_BUILD := $(FLOW_DIR)

include tools/tools.mk

.PHONY: synth floorplan place ci-flow equivalence modes early check picture clean-flow $(STAGES)

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------

# A step reruns only when the content of its inputs changes: its stamp holds
# the hash of every input file, the previous checkpoint included.
hash = cat $(1) | sha256sum | cut -d' ' -f1
run_if_changed = new=$$($(call hash,$(2))); \
	if [ -f $(FLOW_DIR)/$(1).stamp ] && [ "$$(cat $(FLOW_DIR)/$(1).stamp)" = "$$new" ] && [ -f $(3) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running"; rm -f $(FLOW_DIR)/$(1).stamp; \
	    $(4) && echo "$$new" > $(FLOW_DIR)/$(1).stamp; \
	fi

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
CONSTRAINTS  := $(wildcard constraints/*.sdc)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(FLOW_DIR)/rtl.f: design.json | $(FLOW_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(f for f in d["files"] if not f.startswith("rtl/models/")))' > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(FLOW_DIR):
	mkdir -p $(FLOW_DIR)/reports

synth: $(FLOW_DIR)/rtl.f
	@$(call run_if_changed,synth,$(FLOW_DIR)/rtl.f $$(cat $(FLOW_DIR)/rtl.f) tools/synth.tcl $(CONSTRAINTS),$(FLOW_DIR)/synth.v,\
	    rm -rf $(FLOW_DIR)/stages && $(call synthesize,$(TOP),$(FLOW_DIR)/rtl.f,$(FLOW_DIR)))
	@grep -E 'FLOW-040|ERROR' $(FLOW_DIR)/synth.log || true

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

floorplan: synth
	@$(call run_if_changed,floorplan,$(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/floorplan.odb,$(call layout,floorplan))

pdn: floorplan
	@$(call run_if_changed,pdn,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/pdn.odb,$(call layout,pdn))

scan_swap: pdn
	@$(call run_if_changed,scan_swap,$(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/scan_swap.odb,$(call layout,scan_swap))

global_place: scan_swap
	@$(call run_if_changed,global_place,$(FLOW_DIR)/scan_swap.odb flow/global_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/global_place.odb,$(call layout,global_place))

stitch: global_place
	@$(call run_if_changed,stitch,$(FLOW_DIR)/global_place.odb flow/stitch.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/stitch.odb,$(call layout,stitch))

detail_place: stitch
	@$(call run_if_changed,detail_place,$(FLOW_DIR)/stitch.odb flow/detail_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/detail_place.odb,$(call layout,detail_place))

place: detail_place

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

MODES := func off shift capture

equivalence: detail_place
	@$(call run_if_changed,equivalence,$(FLOW_DIR)/rtl.f $$(cat $(FLOW_DIR)/rtl.f) $(FLOW_DIR)/detail_place.v tools/equivalence.sh,$(FLOW_DIR)/equivalence/passed,\
	    $(call equivalence,$(TOP),$(FLOW_DIR)/rtl.f,$(FLOW_DIR)/detail_place.v,$(FLOW_DIR)/stages,$(FLOW_DIR)/equivalence))

# Unconstrained endpoints and constraints that match nothing, in each mode.
modes: detail_place
	@status=0; for mode in $(MODES); do $(call check_mode,$$mode) || status=1; done; exit $$status

# Only SIGNOFF PARTIAL with no failed check passes: --early never passes outright.
early: detail_place
	@signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/detail_place.def > $(FLOW_DIR)/early.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(FLOW_DIR)/early.log; \
	[ $$status -eq 0 ] && tail -1 $(FLOW_DIR)/early.log | grep -q '^SIGNOFF PARTIAL' && ! grep -q '^FAIL' $(FLOW_DIR)/early.log

check: detail_place
	@$(call check,check_floorplan,utilization|pins|strip|chain|spares|memory clocks|M8|M9|power intent|check_floorplan)
	@$(call check,utilization,utilization)
	@$(call check,slvt_share,slvt)

picture: detail_place
	$(picture)

# CI: synthesis through placement and stitching, then the checks side by side.
ci-flow: detail_place
	$(MAKE) -j4 --output-sync=target equivalence early modes check

clean-flow:
	rm -rf $(FLOW_DIR)

# -----------------------------------------------------------------------------
# Model, cases and testbench
# -----------------------------------------------------------------------------

.PHONY: model cases bench ci

model:
	python3 model/test_model.py

# The committed cases must be exactly what their generator writes.
cases:
	python3 tests/cases/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# The sign-off command's function checks on the RTL and the testbench. CI
# runs the coverage and mutant checks on the current revision alone.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out build/signoff_ci

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff power_sources

# A release runs the sign-off command with --release, which allows no open
# item: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

# The committed bump feed points must be those of the layout that the
# committed sources build.
power_sources: gds
	python3 scripts/power_sources.py $(FLOW_DIR)/final.def signoff/power_sources.toml
	git diff --exit-code --stat -- signoff/power_sources.toml

# make signoff, the release run of every configuration, is in
# flow/release.mk.

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

comma    := ,
empty    :=
space    := $(empty) $(empty)
CI_DIR   := build/ci
CI_JOBS  := 6
CI_STEPS := model cases floorplan place \
            ci-flow sim_checks bench eco2_function eco2_clear \
            lp_ci lp_function \
            fast_ci eco1_function \
            lps_ci memory_ci \
            dft_ci dft_function \
            atpg_selftest test_ci \
            windows

.PHONY: $(addprefix ci/,$(CI_STEPS))

# The steps run in six lanes, one step of a lane at a time, and make runs
# the lanes side by side. Most of a step's time is single-threaded, and
# the layout stages and sign-off runs that take several cores seldom meet,
# so six lanes keep the machine near its 15 cores.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@MAKEFLAGS= $(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix ci/,$(CI_STEPS)) \
	    || echo "== the steps' make ended with status $$?"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    read status seconds < $(CI_DIR)/$$step.status || { status=failed; seconds=0; }; \
	    if [ "$$status" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	        echo "== $$step failed, last lines of $(CI_DIR)/$$step.log"; tail -n 25 $(CI_DIR)/$$step.log; fi; \
	done; \
	echo "== $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Needs
# The patched copies take their pins from the root floorplan, and the root
# checks and simulations share its placed design. A step whose need failed
# is failed without running, to avoid several makes rebuilding one stage.
ci/place ci/fast_ci ci/lp_ci ci/lps_ci ci/dft_ci: ci/floorplan
ci/test_ci ci/memory_ci ci/ci-flow ci/sim_checks: ci/place

# Lanes
# Every lane starts after the cases, which rewrite the root's test files
# that the copies and benches read. The steps of one patched copy share a
# lane, because each *_source target deletes the copy and copies it again.
ci/cases:          | ci/model
ci/floorplan:      | ci/cases
ci/atpg_selftest:  | ci/cases
ci/sim_checks:     | ci/ci-flow
ci/bench:          | ci/sim_checks
ci/eco2_function:  | ci/bench
ci/eco2_clear:     | ci/eco2_function
ci/lp_function:    | ci/lp_ci
ci/eco1_function:  | ci/fast_ci
ci/memory_ci:      | ci/lps_ci
ci/dft_function:   | ci/dft_ci
ci/test_ci:        | ci/atpg_selftest

# The window check copies every release again, so it runs last.
ci/windows: | ci/eco2_clear ci/lp_function ci/eco1_function ci/memory_ci ci/dft_function ci/test_ci

# Revisions 1.0 to 1.2 are frozen and signed off, so CI runs their bench
# alone, and the coverage and mutant checks on revision 1.3.
ci_frozen = bench eco1_function lp_function eco2_function

# The cell models of the root simulations are made with the placed design,
# because the scan shift and the pattern simulation would both make them.
ci_goals = $(if $(filter place,$(1)),place $(SIM_DIR)/cells.v,$(1)) \
           $(if $(filter $(ci_frozen),$(1)),FUNCTION_CHECKS=lock$(comma)design$(comma)bench)

# Each step runs in a make of its own without the job server, so that its
# inside runs as it does alone, with its log and status in CI_DIR.
$(addprefix ci/,$(CI_STEPS)): ci/%:
	@start=$$(date +%s); missed=; \
	for need in $(patsubst ci/%,%,$(filter ci/%,$^)); do \
	    grep -q '^passed' $(CI_DIR)/$$need.status 2>/dev/null || missed="$$missed $$need"; \
	done; \
	if [ -n "$$missed" ]; then echo "not run, because$$missed failed" > $(CI_DIR)/$*.log; status=failed; \
	elif MAKEFLAGS= $(MAKE) --no-print-directory $(call ci_goals,$*) > $(CI_DIR)/$*.log 2>&1; then status=passed; \
	else status=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_DIR)/$*.status; \
	printf '== %-14s %-7s %5d s  %s\n' $* $$status $$seconds "$$(date +%T)"

# -----------------------------------------------------------------------------
# Scan, unknown-value and power-down simulations
# -----------------------------------------------------------------------------

include scripts/checks.mk

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

-include flow/backend.mk

# -----------------------------------------------------------------------------
# ECO 1: lane saturation flag, release 1.1
# -----------------------------------------------------------------------------

include flow/eco1.mk

# -----------------------------------------------------------------------------
# Speed grade: 1,105.92 MHz, release 1.2
# -----------------------------------------------------------------------------

include flow/fast.mk

# -----------------------------------------------------------------------------
# Low-power part: gated memory clocks, release 1.3
# -----------------------------------------------------------------------------

include flow/lp.mk

# -----------------------------------------------------------------------------
# Low-power part with spare cells, release 1.4
# -----------------------------------------------------------------------------

include flow/lps.mk

# -----------------------------------------------------------------------------
# Power windows: every release's peak window, and the survey of all kernels
# -----------------------------------------------------------------------------

include flow/windows.mk

# -----------------------------------------------------------------------------
# ECO 2: saturation flag in ERROR on release 1.4, metal only, release 1.4.1
# -----------------------------------------------------------------------------

include flow/eco2.mk

# -----------------------------------------------------------------------------
# Test hand-off of release 1.4.1: scan patterns and memory test
# -----------------------------------------------------------------------------

include flow/test.mk

# -----------------------------------------------------------------------------
# Test-ready part: test mode and macro bypass, release 1.5
# -----------------------------------------------------------------------------

include flow/dft.mk

# -----------------------------------------------------------------------------
# Release run
# -----------------------------------------------------------------------------

include flow/release.mk
