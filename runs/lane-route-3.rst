=====================================================
lane-route-3: lane after leakage recovery, signed off
=====================================================

.. image:: lane-route-3.png

The lane of lane-route-2 with its detailed route run again (the route
script had changed for the top only) and leakage recovery on the final
path (flow of commits aa25c18 and 8c90a1b, ``make DESIGN=vr_lane final`` at 8
threads).
The detailed route took 48 min to 0 violations and gave the same slack as
lane-route-2 (setup +19.7 ps at SS, hold +4.2 ps at FF on the leakage
stage's extraction).

Leakage recovery (``flow/scripts/leakage.tcl``, select step 6 min, apply
step 1.5 min) moved cells with setup slack at SS one Vt up (SLVT to LVT,
LVT to RVT), in batches that are undone where an endpoint falls below the
setup margin of 10 ps or the hold margin of 12 ps, or below its own slack
where that was less. Registers, clock gates and clock buffers keep their
cells, and so do the 1,034 cells on the lane's boundary paths (input ports
to their first registers, last registers to output ports), so that the
lane's views keep their timing. No cell changed size, so no net was routed
again.

::

    Before leakage recovery:            After leakage recovery:
      Corner  Setup (ps)   Hold (ps)      Corner  Setup (ps)   Hold (ps)
      ss            19.7        30.5      ss            10.1        30.5
      ff           228.1         4.2      ff           228.1         4.2
    Vt mix before leakage recovery:     Vt mix after leakage recovery:
      Vt     Cells  Share  TT (uW)        Vt     Cells  Share  TT (uW)
      RVT    43246  82.6%    4.913        RVT    48242  92.2%    5.335
      LVT     8602  16.4%    9.191        LVT     3862   7.4%    5.338
      SLVT     503   1.0%    4.383        SLVT     247   0.5%    2.298
      Total  52351 100.0%   18.486        Total  52351 100.0%   12.971
    leakage.tcl: 5151 cells to change, 0 of them with a new footprint,
                 2251 moves undone, 62 batches

The lane's views were written again (``make DESIGN=itapua_vr
lane-views``). The LEF is unchanged; each Liberty view differs from
lane-route-2's in four constraint values, the setup and hold of
``bc_valid`` and ``out_credit``, by at most 0.006 ps.

Sign-off (``signoff run signoff/vr_lane.toml -j 4``, 21 min) gave SIGNOFF
PASS, 27 items. It was run a second time after the GDS writer's fix of
commit 8c90a1b (runs/top-route-6.rst), which dropped 5 short wire tails
from the lane's GDS, and gave SIGNOFF PASS again, 27 items, with the same
figures, from ``build/signoff/vr_lane/report.json``:

::

    setup_slack_func_SS_ns   0.010149     hold_slack_func_FF_ns   0.004171
    setup_slack_func_TT_ns   0.181041     hold_slack_func_TT_ns   0.016599
    setup_slack_func_FF_ns   0.231474     hold_slack_func_SS_ns   0.030526
    clock_latency_ns         0.268        clock_skew_ns           0.033
    clock_slew_ps            27.3         port_skew_ns            0.0066
    ir_drop_pct              0.120        ir_drop_mv              0.84
    router_violations        0            drc_violations          0
    utilisation_pct          56.0         cell_area_um2           7369
    leakage_power_mw         0.0167       mutants_percent         90.0
    SIGNOFF PASS vr_lane: 27 passed

The record item passed against runs/signoff.csv; ``--only
placement,record --record`` wrote the same three figures again.

The project's own checks on the final database:

==================================  ==================================================
Check                               Result
==================================  ==================================================
Vt mix (``make DESIGN=vr_lane       VT PASS: RVT 92.2%, LVT 7.4%, SLVT 0.5%; 12.96 uW
check-vt``)                         of cell leakage at TT
Floorplan check on the final        FLOORPLAN CHECK PASS, 13 items; utilization 55.6%
database                            after routing; the damaged copy fails 5 items
Scan shift (``check-scan-lane``)    SCAN PASS, 4 chains; the damaged netlist fails
                                    3 of 4 chains
Clock tree on the sign-off          insertion SS 237.4, TT 176.1, FF 141.6 ps (mean),
parasitics (``clock-report``)       skew 33.3, 26.5, 23.6 ps (unchanged: the tree
                                    keeps its cells)
==================================  ==================================================

Recovery cost 9.6 ps of the lane's setup slack at SS, which now stands at
the stage's margin, and left hold where it was.
