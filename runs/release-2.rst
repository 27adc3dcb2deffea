=========================================================================
release-2: make signoff from a clean checkout, uninterrupted
=========================================================================

.. image:: release-2.png

``make signoff`` was run once, uninterrupted, in a new clone of commit
3ab2c86 with an empty build folder of its own, with the locked limits
beside the clone, so that sign-off's lock item was judged. The flow is
that of top-route-9 (commit 5826dcb) with two changes to the run's own
schedule, which change no result: flat timing runs its four sessions side
by side, and the top's sign-off runs 12 jobs in place of 8. Timing
reports on top-route-9's outputs and a trial of the top's clock tree and
global route stages (top-cts-2, in another folder) ran beside it at a
lower priority (``nice`` 15 to 19, 2 to 8 threads) from 0.2 h to 1.7 h
into the run, during the lane's flow and the top's first stages; nothing
else ran on the machine after that. The picture is the top's GDS as this run wrote it
(``make gds-image``).

Steps
=====

``build/signoff/summary.txt``, in the order the steps ended (up to four
steps side by side):

::

    xprop                  pass     23 s
    lane-flow              pass   4782 s
    vt-lane                pass     24 s
    floorplan-lane         pass     50 s
    scan-lane              pass     97 s
    lane-views             pass    139 s
    lane-signoff           pass   1232 s  SIGNOFF PASS vr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    clock-lane             pass     78 s
    top-flow               pass   8705 s
    vt-top                 pass     49 s
    floorplan-top          pass    155 s
    scan-top               pass    297 s
    top-views              pass    333 s
    top-signoff            pass   2307 s  SIGNOFF PASS itapua_vr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    drop                   pass      0 s
    clock-top              pass    115 s
    flat-timing            pass    241 s
    total                  -     16174 s

The whole run took 16,174 s (4 h 30 min), within the 5 h asked for:
4,782 s for the lane's flow, 139 s for its views, 8,705 s for the top's
flow, 2,307 s for the top's sign-off and 241 s for flat timing follow one
another; everything else ran beside them.

Step times of the two flows (``build/LEVEL/STAGE/STAGE.time``, in s):

==========================  ==========  ==========
Stage                       vr_lane     itapua_vr
==========================  ==========  ==========
Synthesis                   47          48
Scan                        8           8
Floorplan and grid          38          109
Global placement            315         487
Placement                   67          112
Clock tree                  117         226
Global route and repair     523         482
Detailed route              3,087       2,105
Post-route repair stage     n/a         2,302
Leakage recovery            541         305
Patch stage                 n/a         2,355
Trim stage                  n/a         86
Final stage                 15          29
==========================  ==========  ==========

The top's sign-off took 2,307 s against 3,677 s on top-route-9 at 8 jobs;
its DRC item ended last, at 2,296 s. Flat timing took 241 s against
1,020 s with its sessions one after another.

Results
=======

Both levels reproduced the runs that the README's figures name. The
lane's flow gave lane-route-3's database: its views are byte for byte
those of lane-route-3, and its sign-off figures are the same (setup
10.149 ps at SS, hold 4.171 ps at FF, 55.99% utilization). The top's flow
gave top-route-9's reports at each stage (tree stage 2,207 hold buffers,
global route +10.34 ps setup and +12.09 ps hold after repair, repair
stage's session +6.77 ps and -22.84 ps, the same 967 leakage changes), and
sign-off's figures of both levels are those of top-route-9 and
lane-route-3 in every value but the simulation time; ``--record`` left
``runs/signoff.csv`` unchanged. The GDS files are new: the lane's GDS was
written with the short-tail rule of 5826dcb for the first time, and the
top's merges it.

Sign-off of the lane (1,232 s): SIGNOFF PASS, 26 items passed, lock
included. Sign-off of the top (2,307 s): SIGNOFF PASS, 29 items passed,
lock included:

=====================================  ==============  ==============
Figure (sign-off)                      vr_lane         itapua_vr
=====================================  ==============  ==============
Setup, func, SS                        +10.1 ps        +4.3 ps
Setup, func, FF                        +231.5 ps       +196.0 ps
Hold, func, SS                         +30.5 ps        +40.4 ps
Hold, func, FF                         +4.2 ps         +1.8 ps
Setup, shift, SS                       +1,311.1 ps     +668.4 ps
Hold, shift, FF                        +4.2 ps         +1.8 ps
Clock latency at SS                    267.9 ps        452.0 ps
Clock pin slew at TT                   27.3 ps         53.5 ps
Port register skew at SS               6.6 ps          46.3 ps (47.05)
Static drop (worse rail)               0.120%          0.945%
DRC, routing                           0, pass         0, pass
LVS                                    pass            7 of 7
Placed cells                           52,351          59,734
Die (um)                               115.776 x       498.528 x
                                       118.800         332.640
Die area (um2)                         13,754.2        165,830.4
Core (um)                              113.616 x       494.208 x
                                       116.640         328.320
Core area (um2)                        13,252.2        162,258.4
Utilization (sign-off)                 56.0%           75.6%
=====================================  ==============  ==============

The top's utilization counts the lanes and SRAMs in its core.

Own checks, each on this run's outputs:

- Four-state simulation: XCHECK PASS on both levels; both damaged copies
  failed, as they must.
- Scan shift, gate level: SCAN PASS, 4 of 4 chains in the lane and 32 of
  32 in the top; the damaged lane netlist failed on chains 0 to 2.
- Vt mix: VT PASS on both levels, lane 92.2% RVT and 0.5% SLVT, top
  96.8% RVT, 3.0% LVT and 0.3% SLVT with 12.635 uW at TT for its own
  cells (before recovery, from the recovery stage's report: 95.3%, 4.2%,
  0.5%, 14.626 uW).
- Floorplan check on both routed databases: 13 of 13 items on the lane
  (utilization 55.6% in the check's own count, taps and fillers left out)
  and 21 of 21 on the top; both damaged copies failed.
- Combined drop: DROP PASS, 0.929% on VDD and 1.051% on VSS (top 0.809 /
  0.945%, lane 0.120 / 0.106%).
- Flat timing: FLAT TIMING PASS, between pins +4.4 ps setup at SS and
  +1.8 ps hold at FF; top to lane +13.2 ps setup and +16.5 ps hold, lane to
  top +83.4 ps and +12.8 ps; port paths, reported apart, -12.8 ps at SS.
- Clock report: the same tables as top-route-9's (top registers 96.7 ps
  apart at SS; lanes -1.2 to +39.7 ps after the top registers' mean).

Hold buffers
============

The final netlist holds 2,429 hold buffers, as top-route-9's. The report
of ``make DESIGN=itapua_vr hold-chains`` (commit 8fee066) on this run's
final database and sign-off parasitics at FF:

::

    Class                             Chains  Buffers   Skew med   Skew min   Skew max
    input port -> data input             381      650          -          -          -
    lane output -> data input             10       25     -202.7     -238.0     -196.0
    register -> SRAM input               699     1139     -133.4     -155.2      -63.6
    register -> data input               169      218     -112.4     -133.4      -62.5
    register -> scan input               255      397      -68.2     -113.3      -45.9
    Total                               1514     2429

Every register-launched chain sees its capture clock at least 45 ps after
its launch clock. The target of hundreds is missed; trial top-cts-2
addresses the largest class.

Not judged
==========

``signoff run --release`` was not run. The hold-buffer count is a target
of the project's own, which no sign-off item judges.
