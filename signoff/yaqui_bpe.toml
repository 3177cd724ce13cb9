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

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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
# from the layout in signoff/power_sources.toml. Power and drop are taken
# over this release's peak window (plan, section 9.2): of every kernel of
# every bench run, from the engine's start to its stop, the matrix
# product's draws the most, 75.2 mW against 74.5 mW for the workload's
# channel-estimation kernel (run 013). The times are this release's, from
# its RTL and bench at its clk period; make windows recomputes them and
# fails when they are not a kernel of the run.
[power]
mode     = "func"
workload = "test=matmul"
from_ns  = 3850.870
to_ns    = 3876.295

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_req"]
reason = "the power manager's request has no clock; the controller takes it through a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_aon.u_psc.eng_rst_req", "u_aon.u_psc.quiesce_req", "u_aon.u_ahb.xreq"]
gated_by = ["u_engine.rst_n_q2", "u_engine.u_rst_sync.stage2_q"]
reason   = "levels from the strip into the engine's synchronizers, which the engine's own reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.error_q", "u_engine.event_q", "u_engine.halted_q", "u_engine.out_empty_q", "u_engine.quiesced_q", "u_engine.ready_q", "u_engine.u_load.xack"]
reason = "engine status levels, the event toggle and the crossing acknowledge, each a flop into a two-flop synchronizer of the strip"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_ahb.xaddr", "u_aon.u_ahb.xwrite", "u_aon.u_ahb.xwdata"]
reason = "address, direction and write data are held by the strip while the request is high, and the engine takes them only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.u_load.xrdata", "u_engine.u_load.xerr"]
reason = "read data and error are held by the engine while its acknowledge is high, and the strip takes them only once its synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from   = ["u_aon.u_psc.iso_pass"]
reason = "the clamp enable switches only after a drained power-down or 8 hclk cycles into a fabric reset (interface specification 9.1), when every clamped port output is at its reset value 0, so no clamped pin moves. The engine's status levels may be high then (halted, and error while an ERROR flag is set), and the strip ignores their edges while clamping or waking (9.2)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave takes single 32-bit transfers and treats every transfer alike, so burst, protection, lock and the BUSY-versus-IDLE bit carry nothing it uses (interface specification 7.1)"
