# -----------------------------------------------------------------------------
# vr_lane.toml
# Sign-off configuration of the lane partition
# -----------------------------------------------------------------------------

include = "signoff/vr_lane.limits.toml"
design  = "designs/vr_lane.json"

[files]
synth = "build/vr_lane/synth/vr_lane.v"
odb   = "build/vr_lane/final/vr_lane.odb"
gds   = "build/vr_lane/final/vr_lane.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/vr_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vr_lane.sdc"]

# =============================================================================
# Lane port budgets
# =============================================================================

# Every lane port is registered on both sides. The top's register and up to
# 300 um of repeated wire take 60% of the period, the lane keeps the rest.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# =============================================================================
# Macros of the surrounding top, for the bench
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the placed netlist"

# The lane's test_mode port has no load: the lane has no reset synchronizer
# to bypass, and the port exists so that every lane carries the same test
# interface as the top.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no reset bypass in the lane; port kept for a uniform test interface"
