# ----------------------------------------------------------------------------
# yaqui_bpe_eco2.toml  Sign-off configuration of ECO 2, release 1.4.1
# ----------------------------------------------------------------------------

# Power and drop over the peak window. The part's power goal on the whole
# workload run is judged by signoff/yaqui_bpe_eco2_workload.toml.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_eco2_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload's channel-estimation kernel, as in release 1.4: ECO 2 changes
# no cycle of the workload run (plan, section 14.5).
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 23028.439
to_ns    = 23276.587
