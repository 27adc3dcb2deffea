=========================================
top-route-1: top routed to GDS and its first full sign-off run
=========================================

.. image:: top-route-1.png

The top, with M5 in orange and the cells in blue (final database). The
spine runs east to west between the two rows of lanes; the dense M5 in its
western half lies over the SRAM pairs, and the two bundles that leave the
spine northwards and southwards along the channels at x = 118 and 242 um
are spine nets that detour out of it.

The top was built from its netlist to GDS at 8 threads (detailed routing at
12), commit 8a4f868 for the flow; the sign-off run used the configuration
of commit 8a4f868, and commit 238b36a holds the fixes named below, against the routed lane's views (lane-route-1), which now
carry the lane's extracted wires: the views had been written from an
extraction that the timer did not read (WNS +104 ps against sign-off's
+22 ps, clock tree path 181 ps against about 260), and abstract.tcl now
passes it through a SPEF file.

Flow
====

===========================  ==============  ==============  ==========
Stage                        Setup at SS     Hold at FF      Run time
===========================  ==============  ==============  ==========
Placement (ideal clock)      -192.2 ps (1)   not timed       10 min
Clock tree, before repair    -218.5 ps       -83.0 ps        4 min
Clock tree, after repair     -55.8 ps        +5.7 ps
Global route, before repair  -577.5 ps       -166.4 ps       24 min
Global route, after repair   -240.1 ps       -109.2 ps       83 min in all
Detailed route               0 violations                    45 min, 17.3 GB
===========================  ==============  ==============  ==========

(1) On ``rst_n`` into the reset synchronizer with an ideal clock; the next
worst paths are register to register.

Two changes against top-grt-1 made global routing converge in 28
iterations with no overflow, from 41 (2.7 um SRAM straps, clock free) and
from a run that needed all 50 and read -931 ps and -664 ps before repair
(2.7 um straps, clock on M5 to M7):

- the SRAM macro grid's M6 straps at the core pitch of 5.4 um instead of
  2.7 um, since M6 is the only horizontal signal layer over the SRAMs,
- clock nets held to M5 to M7 in global routing.

Routed wire: 742,682 um (M2 91k, M3 139k, M4 177k, M5 51k, M6 190k,
M7 94k), 755,564 vias. The final netlist holds 6,667 hold buffers (the
repair logs name 4,492 after the tree and 28 at global route).

The clock tree does not survive routing. The project's clock report on
the final database with the sign-off parasitics gives:

==========  ========  ==============  ===========  =================
Corner      Root      Mean from root  Skew of top  Lanes against the
            (ps)      (ps)            registers    top's mean (ps)
==========  ========  ==============  ===========  =================
SS          59.8      506.8           298.4        -70.2 to +29.5
TT          41.9      382.3           257.8        -51.8 to +36.1
FF          32.7      311.7           239.2        -45.4 to +39.5
==========  ========  ==============  ===========  =================

After the tree the skew was 87 ps with estimated wires (top-grt-1). The
global route's guides show why: the spine's clock nets leave it over the
lanes on M6 and M7 and come back, where the tree builder had estimated a
straight M5 wire. ``clknet_leaf_284_clk_regs`` (17 sinks, 79 um of
half-perimeter) has 232 um of M7 guides, ``clknet_3_3__leaf`` of the
active-edge unit's gated tree 139 um. The gated branch of
``u_active_edges.slot_clk`` (1,536 registers) arrives about 200 ps later
at FF than after the tree, and the worst hold paths end there.

Sign-off
========

``signoff run signoff/itapua_vr.toml -j 8`` (full run, patience 4),
SIGNOFF FAIL. Items that failed:

Passed: lock, design, bench (14 of 14), coverage, mutants (29 of 30 and
19 of 20), placement, macros, grid, routing (0 router violations), power
(176.96 mW, of which 157.4 mW in the lanes and SRAMs), drc (0 violations
besides the kit's stock-class markers; 38 of the run's 38 minutes), lvs,
parasitics, constrained, exceptions, corners, levels and goals. Not
applicable: antenna (no rules in the kit), frozen, rebuilt, faults.

==============  ===============================================================
Check           Result
==============  ===============================================================
slack           setup func: -255.9 ps SS (1,468 endpoints, -113.1 ns in all),
                -126.4 ps TT, -73.8 ps FF; hold -69.8 ps SS, -101.6 ps TT,
                -117.9 ps FF (230 endpoints); shift setup +672 ps SS
clocks          port register skew 177 ps (at most 47); clock slew 192 ps at
                TT (at most 60); latency 567 ps, skew 298 ps at SS
electrical      719 pins over the slew limit, 2 over the capacitance limit
ir              3.14% on VDD, 3.46% on VSS (at most 1.7%), at the east SRAM
                pair
crossings       the reset synchronizer's first stage also feeds a lockup
                latch (scan stitch)
gatesim         0 of 22: a lane RTL assertion fires at the first edge from
                random initial states
rtl             256 registers (u_loader.valid_resolve) differ in the proof,
                8 RTL registers without partner; 32 lane scan inputs
equiv           the 32 lane scan inputs, which the stitch rewires
structure       m_axis_tuser[15] (reserved 0) was not listed; listed since
sdc             the scan ports had no func budget in the configuration;
                given since
record          no row for the top in runs/signoff.csv
size            open: 48,813 logic cells against 48,000 (already pending)
==============  ===============================================================

After the run, the configuration lists the reserved bit, gives the scan
ports their func budget and drops a shift crossing entry for ``rst_n`` that
matched nothing: ``--only structure,sdc,crossings`` then passes structure
and sdc. Every other failed item is a row in signoff/pending. The lane scan
inputs are a ``tool:`` row: ``[[inserted]]`` names only top ports, and
``u_lane*/scan_in*`` was refused; the gate-level scan shift stands in. A
``[[retimed]]`` entry for ``u_loader.resolve_clear`` and
``u_edge_setup.product_sum_2`` was tried on the rtl check and changed
nothing, so it was not kept.

Own checks on the final database
================================

=========================  =====================================================
Check                      Result
=========================  =====================================================
check-floorplan (final)    PASS, 21 items; the damaged copy fails 7. A lockup
                           latch resized to DLLx2 by repair broke the chain
                           trace first, and the check now accepts any DLLx
check-scan-top (final)     SCAN PASS, 32 of 32 chains (Verilator build 211 s)
check-vt (final)           PASS: RVT 94.6%, LVT 4.5%, SLVT 1.0%; leakage of the
                           top's cells 21.3 uW at TT (RVT 6.8, LVT 4.3,
                           SLVT 10.1), SRAMs 1,031 uW
check-drop                 FAIL: 3.27% on VDD, 3.59% on VSS against 2%
flat-timing                FAIL: func SS setup -285.4 ps (broadcast into the
                           lanes, 151 paths into lanes, 106 out), func FF hold
                           -116.7 ps inside the top; across the lane boundary
                           hold +27.2 ps into and +3.3 ps out of the lanes at FF,
                           no miss
clock-report (final)       figures above
=========================  =====================================================

Flat timing's lane paths are fully annotated (0 lane drivers without
parasitics).

Next work
=========

- Clock: keep the clock tree's wires on their estimate through global
  routing (route the clock nets first, or relieve the spine so that they
  need no detour), then repair after detailed routing as a scripted ECO
  stage for slew, capacitance, setup and hold.
- Spine congestion: the spine is 47.5 um tall and its M6 over the SRAMs is
  its only horizontal layer there; the next outline should give it height.
- Scan stitch: leave the reset synchronizer's first stage out of the chains.
- Power: a denser M5/M6 grid or more source points over the east SRAM pair.
- gatesim: qualify the lane RTL assertions so that random starts cannot set
  them (a lane RTL change, which reruns the lane).
- rtl: find why u_loader.valid_resolve does not prove against the RTL.
- Record the top's figures once a run is worth keeping.
