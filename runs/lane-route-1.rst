=========================================
lane-route-1: lane routed and signed off
=========================================

.. image:: lane-route-1.png

The lane was taken from its scan netlist to GDS at 8 threads: placement
with four scan chains stitched by location, a clock tree of LVT buffers
with the clock wires estimated on M5, setup and hold repair at SS and FF
together after the tree and again at global route, detailed routing on M2
to M5, and fillers. The full ``signoff run`` followed on the final database.

The stages took the following times.

==============  ========  ===========================================
Stage           Time (s)  Result
==============  ========  ===========================================
Synthesis       43        50,135 cells
Global place    277
Place           54        WNS -36.0 ps (ideal clock, chains stitched)
Clock tree      115       WNS +11.4 ps, hold +8.9 ps, 2,049 hold buffers
Global route    513       no overflow, 25% of resources; WNS +10.0 ps,
                          hold +12.0 ps, 278 more hold buffers
Detailed route  3,340     0 violations after 10 iterations, 20 GB
Final           16        fillers in all three Vt
==============  ========  ===========================================

Stitching the chains cost 19 ps at placement (WNS -16.8 ps in lane-place-1,
-36.0 ps here), because each QN now also drives the next SI. Repair after
the tree recovered it.

The first stitched placement tied all four ``scan_out`` ports to one net:
buffer removal had merged the RTL's constants, and the stitch drove the
shared net from each chain in turn, so only the last chain reached a port.
The gate-level shift simulation found it, and each scan port now gets a net
of its own. The first final stage stopped with ``DPL-0050 No fillers found
for LVTN``, because the fillers were given in RVT only.

Sign-off (``build/signoff/vr_lane/report.json``):

::

    setup_slack_func_SS_ns   0.022423     hold_slack_func_FF_ns   0.005659
    setup_slack_shift_SS_ns  1.327201     hold_slack_shift_FF_ns  0.005659
    clock_latency_ns         0.267        clock_skew_ns           0.021
    clock_slew_ps            27.5         port_skew_ns            0.0095
    ir_drop_pct              0.131        ir_drop_mv              0.918
    router_violations        0            drc_violations          0
    utilisation_pct          50.5         cell_area_um2           7394
    power_mw                 12.84        leakage_power_mw        0.023
    SIGNOFF FAIL vr_lane: 24 passed; failed: mutants, structure, record

The three failures were the mutants (25 of 30 caught, 85% needed), the
unread ``test_mode`` port, which is now listed with its reason, and the
missing row in ``runs/signoff.csv``. The drop of 0.92 mV is within the
lane's 0.3% share, so the placement-stage estimates of lane-place-1 were
pessimistic.

The routed utilization is 50.5%, below the 56% that the outline was sized
for: cell area grew 5% from the scan netlist to routing, against the 15%
allowed. The Vt mix of the final database is 82.7% RVT, 16.5% LVT and 0.8%
SLVT, with 17.8 uW of cell leakage at TT. No leakage recovery was run.

Not run in this record: the flat timing with the top, which needs the
routed top.

Rebuild
=======

The lane was built again from the committed files on a new machine, with
the flow of commit 6a6cbd1 at 8 threads (``make DESIGN=vr_lane``, then
``make DESIGN=itapua_vr lane-views``: 85 min, detailed route 63 min, 19.8
GB). Its clock tree stage read +11.4 ps and +8.9 ps as above, its views
WNS 22.4 ps at SS, and the full ``signoff run signoff/vr_lane.toml -j 4``
gave SIGNOFF PASS, 27 items, in 20 min, with the same setup (+22.4 ps) and
hold (+5.7 ps) slack.

