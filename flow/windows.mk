###############################################################################
# windows.mk  The peak window of every release's power and drop analysis
###############################################################################

# Each sign-off configuration analyses power and static drop over its
# release's peak window (plan, section 9.2), a kernel of one bench run from
# the engine's start to its stop, stated as times in its [power] table. The
# check runs that bench run with each release's own RTL and bench in the
# copy that builds it, and fails when the stated window is not one of the
# run's kernels.
WINDOW_CONFIGS := signoff/$(TOP).toml:. \
                  signoff/$(TOP)_eco1.toml:build/eco1 \
                  signoff/$(TOP)_fast.toml:build/fast \
                  signoff/$(TOP)_lp.toml:build/lp \
                  signoff/$(TOP)_lps.toml:build/lps \
                  signoff/$(TOP)_eco2.toml:build/eco2 \
                  signoff/$(TOP)_dft.toml:build/dft

.PHONY: windows peak_survey

windows: eco1_source fast_source lp_source lps_source eco2_source dft_source
	@$(sim_env) python3 scripts/check_windows.py build/windows $(WINDOW_CONFIGS)

# Power and drop over every kernel of every bench run, for the plan's
# showing of each release's peak window (section 9.2). It runs the sign-off
# command's power and drop analysis once a window, PEAK_JOBS at a time, on
# the releases named in PEAK_RELEASES (each RELEASE:CONFIG:COPY), over the
# kernels of at least PEAK_MIN_NS; a kernel as long as an earlier one of the
# same run repeats its program and is left out.
PEAK_JOBS     ?= 6
PEAK_MIN_NS   ?= 0
PEAK_RELEASES ?= 1.1:signoff/$(TOP)_eco1.toml:build/eco1 \
                 1.3:signoff/$(TOP)_lp.toml:build/lp

peak_survey: windows
	@$(sim_env) python3 scripts/peak_survey.py build/peak $(PEAK_JOBS) $(PEAK_MIN_NS) $(PEAK_RELEASES)
