# ----------------------------------------------------------------------------
# yaqui_bpe.toml  Sign-off configuration of the block
# ----------------------------------------------------------------------------

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "off"
sdc  = ["constraints/off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's 256x64 model ORs writes and its 64x28 model is an empty stub
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points at every strap crossing under each bump's pad, generated
# from the layout in signoff/power_sources.toml
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Throughput at three lanes
# ----------------------------------------------------------------------------

# The specification's goals are stated for two lanes. The block is built
# with three, so the goals are also held in proportion.
[[goal]]
figure = "bench_matmul_cycles"
max    = 32

[[goal]]
figure = "bench_cmacs_per_cycle"
min    = 3.0
