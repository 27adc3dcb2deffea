=========================================================================
top-route-10: the SRAM clock taps of top-cts-2, routed and signed off
=========================================================================

.. image:: top-route-10.png

The routed top's GDS down to its cells, M1 to M5 (``make gds-image`` on
this run's final GDS).

What ran
========

Trial top-cts-2 (``runs/top-cts-2.rst``) carried on from its detailed
route through the repair, leakage, patch, trim and final stages, then
sign-off and the project's own checks. Its build started from copies of
top-route-9's synthesis, scan, floorplan, power grid and placement
databases, which release-2 had reproduced byte for byte, against the
lane views and lane database of release-2 (byte for byte lane-route-3's).
Its flow is that of commit 5aa14ad with ``SRAM_TAPS = 1``, which the
flow sets from this run on: the SRAM clock buffers move to taps chosen by
arrival, and the trim stage mends setup misses by Vt as well as hold
(5aa14ad). Every stage ran at the flow's pinned thread counts (8, and 12
for the routed stages). The sign-off run (12 jobs, 1,972 s) had no
locked limits beside its folder, so its lock item was not compared
(N/A); its configuration and limits files are those that give LOCK PASS
in the repository. A clean ``make signoff`` of this flow has not been
run.

Stages
======

======================================  ====================  ===================
                                        release-2             top-route-10
======================================  ====================  ===================
Hold buffers, clock tree stage          2,207                 1,235
Hold buffers, global route stage        66                    48
Routed, before repair: setup / hold     +3.20 / +1.93         +9.19 / +1.23
Repair stage: hold buffers              125                   106
Repair stage, after: setup / hold (ps)  +6.77 / -22.84        -4.24 / -2.46
Leakage recovery: cells changed         967                   899
Patch stage: hold buffers               32                    10
Patch stage, after: setup SS / hold FF  +4.4 / -1.9           -1.3 / +7.2
Trim stage                              1 clock buffer, hold  1 logic cell, setup
Trim stage, after: setup SS / hold FF   +4.4 / +1.8           +4.1 / +7.2
Hold buffers in the final netlist       2,429                 1,399
Stage times: repair / patch (s)         2,302 / 2,355         1,979 / 2,002
======================================  ====================  ===================

The repair stage's route left one setup miss at SS, -4.2 ps at
``u_edge_setup.edge_0[58]`` behind 70 ps of adverse skew (launch at
487.6 ps, capture at 417.3 ps) and a 142.7 ps stage on ``_074151_``
driven by a buffer with 24 loads. Leakage recovery, which keeps its own
margin, left it as it was, and the patch stage's route brought it to
-1.3 ps. The trim stage of 5aa14ad mended it by Vt alone: ``_073792_``
(``OR5x1``) from LVT to SLVT, the endpoint from -1.3 to +17.3 ps, every
hold path through the cell at 140.2 ps or more at FF, no wire moved.

Sign-off
========

``signoff run signoff/itapua_vr.toml -j 12``: SIGNOFF PASS, 29 items
passed; not applicable: lock (no locked limits beside the folder),
frozen, antenna, rebuilt, faults.

::

    PASS  slack        36 of 36 items passed, 752 s
    PASS  electrical   13 of 13 items passed, 750 s
    PASS  clocks       10 of 10 items passed, 1036 s
    PASS  lvs          7 of 7 items passed, 762 s
    PASS  routing      6 of 6 items passed, 1482 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itapua_vr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures from sign-off's report against release-2's:

================================  ==================  ==================
Figure                            release-2           top-route-10
================================  ==================  ==================
Setup, func SS                    +4.3 ps             +4.4 ps
Setup, func TT / FF               +132.3 / +196.0 ps  +158.4 / +229.2 ps
Hold, func FF                     +1.8 ps             +7.2 ps
Hold, func TT                     +24.9 ps            +23.7 ps
Hold, func SS                     +40.4 ps            +38.0 ps
Clock skew (sign-off's figure)    153.1 ps            120.3 ps
Port register skew (limit 47.05)  46.3 ps             41.8 ps
Clock pin slew at TT              53.5 ps             53.1 ps
Clock latency at SS               452.0 ps            454.1 ps
Static drop, top                  0.945%              0.814%
DRC                               0 violations        0 violations
Placed cells                      59,734              58,708
Cell area                         8,418.1 um2         8,343.4 um2
================================  ==================  ==================

Shift mode: setup +691.2 ps at SS (release-2: +668.4), hold +7.2 ps at
FF (+1.8).

Own checks
==========

On this run's outputs, in its build folder:

- Clock report (``make DESIGN=itapua_vr clock-report`` on sign-off's
  parasitics): the top's registers' skew 67.9 ps at SS, 58.2 ps at FF and
  59.6 ps at TT (release-2: 96.7, 80.4, 86.1). The SRAM clock pins stand
  -39.5 to +8.0 ps from the registers' mean at SS (release-2: +10.3 to
  +86.8). Lanes from +2.0 (lane 5) to +46.7 ps (lane 6) after the top's
  mean at SS (release-2: -1.2 to +39.7); lane 6's clk pin arrives 15.8 ps
  later than in release-2.
- Hold-buffer report (``make DESIGN=itapua_vr hold-chains``, with the
  branch step of 2a742d5), at FF on sign-off's parasitics:

  ::

      Class                             Chains  Buffers   Skew med   Skew min   Skew max
      input port -> data input             382      690          -          -          -
      lane output -> data input              6       17     -211.1     -211.2     -173.4
      register -> SRAM input               111      151      -54.7      -83.8      -29.9
      register -> data input               129      153     -103.3     -109.8      -63.9
      register -> scan input               263      388      -67.3     -109.0      -30.3
      Total                                891     1399

  The SRAM class fell from 1,139 to 151 buffers. The input-port class is
  the largest now, at 690 (release-2: 650).
- Flat timing (``make flat-timing``): FLAT TIMING PASS; between pins
  +10.1 ps setup at SS and +3.2 ps hold at FF; crossing paths setup
  +45.6 ps top to lane and +87.9 ps lane to top at SS, hold +15.6 and
  +21.7 ps at FF. Port paths, reported and not judged: -15.0 ps at SS on 7
  endpoints (release-2: -12.8 ps), against a reference register that the
  flat netlist chooses among the lanes' registers.
- Combined drop (``make check-drop``): DROP PASS, VDD 0.934% (top 0.814,
  lane 0.120), VSS 0.919% (0.813, 0.106).
- Vt mix (``make DESIGN=itapua_vr check-vt``): VT PASS, RVT 56,784
  (96.7%), LVT 1,765 (3.0%), SLVT 159 (0.3%), 12.55 uW at TT for the top's
  own cells; before recovery (the leakage stage's report) 95.3%, 4.3%,
  0.5%, 14.10 uW.
- Floorplan check on the final database: FLOORPLAN CHECK PASS, 21 items;
  its damaged copy fails 7 items, as it must.
- Scan shift (``make check-scan-top``, with the lane's final netlist and
  chain file copied from release-2): SCAN PASS, 32 chains.

Input-port class
================

The worst hold path of each input port at FF (a report of
``report_checks -path_delay min -from`` the stream inputs on release-2's
database) launches at the reference register's clock pin
(``u_output_stage.m_axis_tdata[36]``, early arrival 256.7 ps) and
captures at the input stage's registers 35 to 82 ps later (median 56 ps).
Part of that is the derate on the clock paths' uncommon part: the report
gives no clock reconvergence pessimism credit on a path launched at a
reference pin, so the 5% early and late derates on the shared trunk
(about 17 ps at the point where the two paths part) stay in the check,
with 8 ps of uncertainty and 5 ps of hold time. The rest is the input
stage's leaves, about 26 ps after the reference register's. The taps of
this run do not move those leaves.
