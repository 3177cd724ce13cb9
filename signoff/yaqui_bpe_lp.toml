# ----------------------------------------------------------------------------
# yaqui_bpe_lp.toml  Sign-off configuration of the low-power part, release 1.3
# ----------------------------------------------------------------------------

# Power and drop over the peak window. The power goal, which the
# specification of the part sets on the whole workload run, is judged by
# signoff/yaqui_bpe_lp_workload.toml on the same layout.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_lp_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and drop are taken over this release's peak window (plan, section
# 9.2): of every kernel of every bench run, from the engine's start to its
# stop, the workload's channel-estimation kernel draws the most, 71.5 mW,
# with both lanes and both banks busy on every cycle (run 013). The times
# are this release's, from its own RTL and bench at its clk period; make
# windows recomputes them and fails when they are not a kernel of the run.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 23028.439
to_ns    = 23276.587
