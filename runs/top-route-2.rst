=========================================
top-route-2: second routed top and full sign-off run
=========================================

.. image:: top-route-2.png

The top with M5 in orange and the cells in blue (final database).

Built from the netlist to GDS with the flow of commit 6423e2b, against the
routed lane's views (lane-route-1), at 8 threads (detailed routing at 12).
The post-route repair stage of that commit was left out of this build
(``make DESIGN=itapua_vr final ECO_STAGE=``), since it did not yet route
correctly (below). Changes against top-route-1: M8 straps at 5.4 um, the
reset synchronizer's second stage following its first in its scan chain,
``u_loader.resolve_clear`` kept as a flip-flop of its own, no external
delay on the scan outputs in func, and the bench's assertions held off until
the power-on reset ends.

Flow
====

============================  ==============  ==============  ==========
Stage                         Setup at SS     Hold at FF      Run time
============================  ==============  ==============  ==========
Clock tree, before repair     -134.4 ps       -63.7 ps        3 min
Clock tree, after repair      -6.9 ps         +9.2 ps         (4,594 hold buffers)
Global route, before repair   -827.8 ps       -422.4 ps       45 min, 46 iterations, 0 overflow
Setup repair at global route   -16.1 ps
Global route, after repair    -228.5 ps       -96.9 ps        147 min in all (60 hold buffers, RSZ-0064)
Detailed route                0 violations                    72 min, 18.1 GB
============================  ==============  ==============  ==========

Routed wire 764,868 um (M2 93k, M3 143k, M4 182k, M5 56k, M6 194k, M7 98k),
778,112 vias; 7,421 hold buffers in the final netlist. The global route
needed 46 iterations against 28 in top-route-1.

Clock report on the final database with the sign-off parasitics (make
clock-report): top registers' skew 213.0 ps at SS (298.4 in top-route-1),
173.6 ps at FF, 190.4 ps at TT; mean insertion 510.6 ps at SS.

Sign-off
========

``signoff run signoff/itapua_vr.toml -j 8`` (full run, 44 min), SIGNOFF
FAIL. Passed: lock, design, bench (14 of 14), coverage, mutants, placement,
grid, structure, parasitics, corners, exceptions, constrained, macros,
power (176.97 mW), lvs, levels, goals; gatesim, crossings and ir now pass
too (their pending rows failed as empty and are removed). Not applicable:
frozen, antenna, rebuilt, faults.

==============  ===============================================================
Check           Result
==============  ===============================================================
slack           setup func -302.8 ps SS (scan_in[16] to a scan input; -248 ps
                register to register), 1,142 endpoints, -70.9 ns in all;
                -169.3 ps TT, -84.8 ps FF; hold -82.9 ps SS, -102.8 ps TT,
                -109.8 ps FF (317 endpoints)
clocks          port register skew 124 ps (at most 47); clock slew 249 ps at
                TT (156 pins)
electrical      493 pins over the slew limit, 1 over the capacitance limit
ir              pass: 0.883% VDD, 1.014% VSS (at most 1.7%), from 3.14% and
                3.46%
crossings       pass (the pending row is removed)
gatesim         pass, 22 runs (the pending row is removed)
rtl             696 registers and m_axis_tuser[14] differ in the proof, and
                SRAM inputs ce_in and ren_in; worse than top-route-1, cause
                not found
routing, drc    one M4 spacing between VSS and net20039 at (169.91, 179.26) um
sdc             scan_out in func: the SDC gives 0 external delay, the
                configuration asked 0 to 60%; configuration changed after
                the run, not re-run
size            48,710 logic cells against 48,000 (pending)
==============  ===============================================================

Own checks on the final database
================================

=========================  =====================================================
Check                      Result
=========================  =====================================================
check-floorplan (final)    PASS, 21 items; the damaged copy fails 7
check-scan-top (final)     SCAN PASS, 32 of 32 chains
check-vt (final)           PASS: RVT 94.3%, LVT 4.8%, SLVT 0.9%; cell leakage
                           20.7 uW at TT
check-drop                 PASS: 1.014% VDD, 1.145% VSS over both levels (2%)
flat-timing                FAIL (setup): func SS -285.6 ps over all paths,
                           -169.9 ps top to lane (u_broadcast.bc_x into lanes 3
                           and 7, 130 endpoints), -44.1 ps lane to top (220);
                           hold at FF -108.5 ps inside the top, +4.4 ps top to
                           lane, +6.8 ps lane to top (no boundary miss); shift
                           setup +690.3 ps SS; 5 min a corner
=========================  =====================================================

Post-route repair trials
========================

All on the routed database of top-route-2 unless named, each with
flow/scripts/eco.tcl of the time, at 12 threads. The stage extracts the
routed database as sign-off does (its figures before repair: -248.44 ps
setup at SS register to register and 493 slew pins, as sign-off;
-109.70 ps hold at FF against sign-off's -109.76 ps), repairs on those parasitics, legalizes and routes again.

- On top-route-1: repair took setup to -145 ps and hold to +12 ps (1,576
  hold buffers). Routing only the touched nets failed: the incremental
  global route ran over an hour with its default iterations; with five, the
  detailed router found thousands of nets whose pins its guides missed
  ("pin not visited") and crashed. With every wire removed and the block
  routed again on its guides it routed clean in 80 min, but legalization
  had moved registers, and their clock nets came out of the new route with
  long detours: -573.6 ps setup, -178.7 ps hold (a clock pin slew of
  301 ps).
- Clock diagnosis on top-route-2's sign-off parasitics: the gated branch of
  ``u_active_edges`` (1,541 registers) arrives 141 ps after the top's
  ungated registers at SS and 102 ps at FF; its clock gate hangs on the
  lanes' leaf net (``clknet_leaf_4_clk``) behind two delay buffers and a
  40 um wire. That lateness is what the flow's hold buffers answered
  (ten in series on ``u_active_edges.valid[2]``, 300 ps at SS, ahead of the
  fork to the functional paths), and it gives the -248 ps register to
  register and the -110 ps scan-input hold.
- Clock steps added to the stage: each clock gate whose registers arrive
  over 30 ps off the mean moves to the clock net within 60 um that brings
  them closest (three gates moved), early lanes get clock buffers ahead of
  ``clk`` (ten buffers, lanes 1, 2, 3, 5, 6, 7), leaf buffers whose pins
  exceed 60 ps of slew at SS grow a size (54), and hold buffers on failing
  setup paths that hold no longer needs go (264). The repair's estimate
  on the routed parasitics then read +10.0 ps setup and +12.0 ps hold
  (377 hold buffers, 199 slew pins).
- Keeping the clock nets' wires while routing the rest again: the detailed
  router broke 77, then 64 kept clock nets ("pin not visited", DRT-0206)
  after its first iteration, in two trials.
- Removing every wire: routed with 0 violations (79 min for the stage, 70
  of them in detailed routing, 20 GB), but the
  clock nets that the clock steps touched came out of the new route with
  long detours (the grown leaf buffer of the lanes' net 267 ps at FF, a
  clock pin slew of 315 ps): -517.6 ps setup, -368.7 ps hold after routing.
  The clock steps are therefore off in the flow (ECO_CLOCK = 0).

Next work
=========

- Clock: the gated slot_clk branch and the spine's long clock nets detour
  in global routing; route the clock first or give the spine height.
- Post-route repair: route the clock nets that its clock steps touch
  without detours (global route of those nets alone, ahead of the rest),
  or move the clock gates before global routing.
- rtl: the scan stitch breaks the proof (bisection in signoff/pending).
- The single M4 spacing at (169.91, 179.26) um.
