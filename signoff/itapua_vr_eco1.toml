# -----------------------------------------------------------------------------
# itapua_vr_eco1.toml
# Sign-off configuration of the top level after ECO 1
# -----------------------------------------------------------------------------

# The design is the frozen top with the patches of eco/ applied to a copy in
# build/eco1/src (make eco1-sources), under the top's own locked limits.
include  = "signoff/itapua_vr.limits.toml"
design   = "designs/itapua_vr_eco1.json"
patience = 4

# =============================================================================
# Macros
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
# Lane partition
# =============================================================================

# The lanes are not changed by the ECO, so the top uses the frozen lane's
# routed views.
[[macro]]
name = "vr_lane"
lef  = "build/vr_lane/views/vr_lane.lef"
gds  = "build/vr_lane/final/vr_lane.gds"
lib  = { slow = "build/vr_lane/views/vr_lane_ss.lib", typical = "build/vr_lane/views/vr_lane_tt.lib", fast = "build/vr_lane/views/vr_lane_ff.lib" }

# =============================================================================
# Planted faults
# =============================================================================

# Each patches the copy that make eco1-sources writes. A count that
# saturates early is seen only by the largest case, which the counts run
# sends. A count kept through a reset is judged in the counts run, whose
# reset withdraws a held status beat with rows of the next tile behind it.
[[fault]]
patch = "eco/faults/row_beats_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/row_beats_saturate.patch"
fails = "bench:run/test=counts"

[[fault]]
patch = "eco/faults/row_beats_no_reset.patch"
fails = "bench:run/test=counts"

# =============================================================================
# ECO database and layout
# =============================================================================

# The function checks above need only the patched sources. The ECO's
# database ([files]), its [frozen] table against the released database, and
# the modes, port budgets, scan, crossing and allow entries of
# signoff/itapua_vr.toml are added here with the physical ECO.
