# -----------------------------------------------------------------------------
# leakage.mk
# Leakage recovery settings of both levels
# -----------------------------------------------------------------------------

# Both levels recover leakage (flow/scripts/leakage.tcl) on the database
# that their final stage would read, and the final stage starts from the
# result: the lane's routed database, the top's repaired one. The file is
# stamped by the leakage and final stages only.
LEAKAGE_STAGE := leakage

# Cells on the lane's boundary paths (from its input ports to their first
# registers, and from its last registers to its output ports) keep their
# cells, so that the lane's hand-off views, which the top is built and
# signed off against, keep their timing.
LEAKAGE_KEEP_BOUNDARY := $(if $(filter vr_lane,$(DESIGN)),1,0)
