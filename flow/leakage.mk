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

# No endpoint of the top may end below 25 ps at SS after recovery, where the
# lane keeps the flow's setup margin (SETUP_MARGIN, 10 ps). The port budgets
# count from the register nearest the mean clock arrival, and the stage's
# session, with SS, FF and TT loaded, picks another register than sign-off's
# one-corner sessions: on run top-route-7 its reference arrived at 473.1 ps
# at SS against sign-off's 486.3 ps, and a port path that the stage left at
# +10.4 ps failed sign-off at -2.7 ps (m_axis_tready to
# u_output_stage.m_axis_tdata[6]).
LEAKAGE_SETUP_MARGIN := $(if $(filter itapua_vr,$(DESIGN)),25,)
