=========================================================================
release-4: make signoff from a clean checkout, uninterrupted
=========================================================================

.. image:: release-4.png

``make signoff`` was run once, uninterrupted, in a new clone of commit
7e5cf90 with an empty build folder of its own and the locked limits
beside the clone, so that sign-off's lock item was judged. The flow is
that of top-route-10 (``SRAM_TAPS = 1``, the trim stage's setup mends by
Vt, commit 5aa14ad and later) with the outline goals of the limits
(``die_area_um2`` on both levels, ``die_aspect`` on the top) and one
change to the run's own schedule, which changes no result: the lane's
three timing views are written side by side (44 s against 139 s, the
views byte for byte the same). Other work ran beside it on the machine at
4 threads or fewer (an ECO trial on another folder's database, function
checks of a patched copy, and CI at ``nice`` 19), and both release-bar
runs of this record ran at ``nice`` 19 in the run's last hour. The
picture is the top's GDS as this run wrote it (``make gds-image``).

Run release-3, a clean ``make signoff`` of commit 4e04148 with the same
flow, ended with its machine before the top's trim stage. It is not
recorded apart, and none of its figures is used.

Steps
=====

``build/signoff/summary.txt``, in the order the steps ended (up to four
steps side by side):

::

    xprop                  pass     16 s
    lane-flow              pass   4426 s
    vt-lane                pass     25 s
    lane-views             pass     54 s
    floorplan-lane         pass     56 s
    scan-lane              pass     99 s
    lane-signoff           pass   1108 s  SIGNOFF PASS vr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    clock-lane             pass     77 s
    top-flow               pass   8577 s
    vt-top                 pass     52 s
    floorplan-top          pass    152 s
    scan-top               pass    364 s
    top-views              pass    393 s
    top-signoff            pass   2304 s  SIGNOFF PASS itapua_vr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    drop                   pass      0 s
    clock-top              pass    117 s
    flat-timing            pass    255 s
    total                  -     15616 s

The whole run took 15,616 s (4 h 20 min), within the 5 h asked for:
4,426 s for the lane's flow, 54 s for its views, 8,577 s for the top's
flow, 2,304 s for the top's sign-off and 255 s for flat timing follow one
another; everything else ran beside them. Against release-2 (16,174 s)
the lane's flow was 356 s shorter, its detailed route 219 s.

Step times of the two flows (``build/LEVEL/STAGE/STAGE.time``, in s),
with release-2's:

==========================  ==========  ==========  ==========
Stage                       vr_lane     itapua_vr   itapua_vr,
                                                    release-2
==========================  ==========  ==========  ==========
Synthesis                   35          47          48
Scan                        7           9           8
Floorplan and grid          33          99          109
Global placement            310         418         487
Placement                   56          106         112
Clock tree                  110         244         226
Global route and repair     445         433         482
Detailed route              2,868       2,191       2,105
Post-route repair stage     n/a         2,240       2,302
Leakage recovery            525         399         305
Patch stage                 n/a         2,216       2,355
Trim stage                  n/a         99          86
Final stage                 15          30          29
==========================  ==========  ==========  ==========

Only the top's elaboration and synthesis (under a minute) need no more
of the lane than its ports. The top's floorplan reads the routed lane's
abstract, whose routing obstructions follow the lane's own wires (an
abstract of the placed lane blocks M1 to M5 from x = 0, the routed
lane's from x = 0.967 um), and its placement is timed on the routed
lane's Liberty, so no later top stage can start before the lane is
routed with the same result. The top's synthesis still waits for the
lane's views, because its stamp follows the lane's Liberty.

Results
=======

Both levels reproduced the runs that their figures came from. The lane's
flow gave release-2's lane: its final database and its four views are
byte for byte release-2's, and its sign-off figures are the same. The
top's flow gave top-route-10's design: the final netlist and DEF are
byte for byte top-route-10's, and every stage's log equals top-route-10's
but for run times. From global routing on, the top's databases differ
from top-route-10's in their bytes (120,984,983 against 120,984,647 bytes
after detailed routing) with the same logs, netlist and DEF.

Sign-off of the lane (1,108 s): SIGNOFF PASS, 27 items passed, lock and
goals included (not applicable: frozen, macros, antenna, rebuilt, levels,
faults, record). Sign-off of the top (2,304 s, 12 jobs): SIGNOFF PASS, 29
items passed, lock and goals included (not applicable: frozen, antenna,
rebuilt, faults, record). The goals item of the top:

::

    die_area_um2 pass 1.6583e+05 (at most 1.6583e+05)
    die_aspect/min pass 1.4987 (at least 1.49)
    die_aspect/max pass 1.4987 (at most 1.51)

The figures, against release-2's top:

=====================================  ==============  ==============  ==============
Figure (sign-off)                      vr_lane         itapua_vr       itapua_vr,
                                                                       release-2
=====================================  ==============  ==============  ==============
Setup, func, SS                        +10.1 ps        +4.4 ps         +4.3 ps
Setup, func, FF                        +231.5 ps       +229.2 ps       +196.0 ps
Hold, func, SS                         +30.5 ps        +38.0 ps        +40.4 ps
Hold, func, FF                         +4.2 ps         +7.2 ps         +1.8 ps
Setup, shift, SS                       +1,311.1 ps     +691.2 ps       +668.4 ps
Hold, shift, FF                        +4.2 ps         +7.2 ps         +1.8 ps
Clock latency at SS                    267.9 ps        454.1 ps        452.0 ps
Clock pin slew at TT                   27.3 ps         53.1 ps         53.5 ps
Port register skew at SS               6.6 ps          41.8 ps         46.3 ps
Static drop (worse rail)               0.120%          0.814%          0.945%
DRC, routing                           0, pass         0, pass         0, pass
LVS                                    pass            7 of 7          7 of 7
Placed cells                           52,351          58,708          59,734
Die area (um2)                         13,754.2        165,830.4       165,830.4
Die aspect                             0.975           1.4987          1.4987
Utilization (sign-off)                 56.0%           75.6%           75.6%
Power at TT, workload run              12.80 mW        177.22 mW       177.33 mW
=====================================  ==============  ==============  ==============

The top's utilization counts the lanes and SRAMs in its core, and its
power the eight lanes and SRAMs. ``--record`` wrote the top's new figures
into ``runs/signoff.csv`` (setup, hold, cell area, power, wire length and
the new ``die_aspect``); the lane's are unchanged.

Own checks, each on this run's outputs:

- Four-state simulation: XCHECK PASS on both levels; both damaged copies
  failed, as they must.
- Scan shift, gate level: SCAN PASS, 4 of 4 chains in the lane and 32 of
  32 in the top; the damaged lane netlist failed on chains 0 to 2.
- Vt mix: VT PASS on both levels, lane 92.2% RVT and 0.5% SLVT, top
  96.7% RVT, 3.0% LVT and 0.3% SLVT (56,784, 1,765 and 159 cells) with
  12.55 uW at TT for its own cells; before recovery, from the recovery
  stage's report, 95.3%, 4.3% and 0.5% (55,928, 2,502 and 267) and 14.10 uW.
- Floorplan check on both routed databases: 13 of 13 items on the lane and
  21 of 21 on the top; both damaged copies failed.
- Combined drop: DROP PASS, 0.934% on VDD and 0.919% on VSS (top 0.814 /
  0.813%, lane 0.120 / 0.106%).
- Flat timing: FLAT TIMING PASS, between pins +10.1 ps setup at SS and
  +3.2 ps hold at FF; top to lane +45.6 ps setup and +15.6 ps hold, lane to
  top +87.9 ps and +21.7 ps; port paths, reported apart, -15.0 ps at SS on
  7 endpoints.
- Clock report: the top's registers 67.9 ps apart at SS, 58.2 ps at FF and
  59.6 ps at TT; the SRAM clock pins -39.5 to +8.0 ps from the registers'
  mean at SS; the lanes +2.0 (lane 5) to +46.7 ps (lane 6) after it.

Power
=====

Sign-off's power check at TT in ``func`` on the workload run
(``test=workload``, 3,340 ns; activity without cell delays), split by
part from its instance table (``build/signoff/itapua_vr/power/instances.tsv``)
and the lane's own run. The SRAM row is an estimate: typical-only views,
to which sign-off adds the limits' per-macro figures (25.0 mW for the
eight).

=======================  ==========  ==========  ========  ==========  ========  ============
Part (mW)                Internal    Switching   Leakage   Per-macro   Total     Clock
                                                           figure                network
=======================  ==========  ==========  ========  ==========  ========  ============
Top cells                13.13       7.03        0.016     n/a         20.17     7.16
Eight SRAMs (estimate)   28.60       0.05        1.031     25.00       54.68     n/a
One lane                 8.74        4.04        0.017     n/a         12.80     3.77
Eight lanes              69.90       32.33       0.134     n/a         102.37    30.14
Block                    111.63      39.41       1.181     25.00       177.22    37.30
=======================  ==========  ==========  ========  ==========  ========  ============

Sign-off's own figures for the top: ``power_mw`` 177.224,
``internal_power_mw`` 41.731 and ``switching_power_mw`` 7.078 (top cells
and SRAMs' Liberty), ``leakage_power_mw`` 1.047, ``clock_power_mw`` 7.165,
``macro_power_mw`` 157.050 (lanes and SRAMs), ``workload_energy_nj``
591.9.

Release bars
============

``signoff run signoff/NAME.toml --release`` was run on this run's outputs
after its sign-off runs, each level with its own ``--out`` in the run's
build folder (lane: 2 jobs at ``nice`` 19 beside the top's flow, 4,400 s;
top: 14 jobs, started when the top's sign-off had ended, 2,370 s).

::

    SIGNOFF PASS vr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS itapua_vr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run judges one item more than its sign-off run, ``record``:
18 of 18 figures of the lane and 20 of 20 of the top as
``runs/signoff.csv`` holds them. No item fails only under ``--release``. A first
release run of the top, started beside the top's sign-off run at
``nice`` 19, ran out of machine memory while both ran and was stopped by
the system after its power item (its ``oom_score_adj`` had been raised so
that the sign-off run would be spared); it gave no verdict. The second
ran alone and passed.

Hold buffers
============

The final netlist holds 1,399 hold buffers, as top-route-10's, against
release-2's 2,429. The report of ``make DESIGN=itapua_vr hold-chains`` on
this run's final database and sign-off parasitics at FF, run after the
sign-off in the run's folder:

::

    Class                             Chains  Buffers   Skew med   Skew min   Skew max
    input port -> data input             382      690          -          -          -
    lane output -> data input              6       17     -211.1     -211.2     -173.4
    register -> SRAM input               111      151      -54.7      -83.8      -29.9
    register -> data input               129      153     -103.3     -109.8      -63.9
    register -> scan input               263      388      -67.3     -109.0      -30.3
    Total                                891     1399

The target of hundreds is still missed (``signoff/pending``).

Not judged
==========

The hold-buffer count is a target of the project's own, which no sign-off
item judges; it stays in ``signoff/pending`` under
``itapua_vr_hold_buffers``.
