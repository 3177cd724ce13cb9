# ----------------------------------------------------------------------------
# yaqui_bpe_lps.toml  Sign-off configuration of release 1.4, with spare cells
# ----------------------------------------------------------------------------

# Power and drop over the peak window. The power goal, which the
# specification of the part sets on the whole workload run, is judged by
# signoff/yaqui_bpe_lps_workload.toml on the same layout.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_lps_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and drop are taken over the peak window of release 1.3, whose RTL,
# bench and clock this release keeps (plan, section 9.2): the workload's
# channel-estimation kernel, 71.5 mW in run 013.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 23028.439
to_ns    = 23276.587
