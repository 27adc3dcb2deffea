=========================================================================
release-1: make signoff from a clean checkout, uninterrupted
=========================================================================

.. image:: top-route-7.png

``make signoff`` was run once, uninterrupted, in a new clone of commit
458ccea with an empty build folder of its own. Its flow is that of ff622fe,
since the commits after ff622fe changed only documents, records and
``signoff/pending``'s DRC row. The run is the source of release 1.0's
figures. The picture is top-route-7's GDS, which this run rebuilt with the
same reports (below).

Another flow run (top-route-8) shared the machine at a lower priority
(``nice 10``) from 0.3 h to 3.3 h into this one, during the lane's detailed
route and the top's flow up to its repair stage. Its memory peak and this
run's did not meet (the two together were seen at 40 of 47 GB at most).

Steps
=====

``build/signoff/summary.txt``, in the order the steps ended (up to four
steps side by side):

::

    xprop                  pass     24 s
    lane-flow              pass   5408 s
    vt-lane                pass     32 s
    floorplan-lane         pass     69 s
    scan-lane              pass    126 s
    lane-views             pass    181 s
    lane-signoff           pass   1415 s  SIGNOFF PASS vr_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    clock-lane             pass    115 s
    top-flow               pass   7546 s
    vt-top                 pass     46 s
    floorplan-top          pass    129 s
    scan-top               pass    278 s
    top-views              pass    329 s
    top-signoff            pass   3262 s  SIGNOFF OPEN itapua_vr (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    drop                   pass      0 s
    clock-top              pass    146 s
    flat-timing            pass    879 s
    total                  -     17276 s

The step times of the two flows (``build/LEVEL/STAGE/STAGE.time``, in s):

==========================  ==========  ==========
Stage                       vr_lane     itapua_vr
==========================  ==========  ==========
Synthesis                   52          66
Scan                        11          14
Floorplan and grid          50          161
Global placement            360         494
Placement                   71          119
Clock tree                  121         266
Global route and repair     642         698
Detailed route              3,508       2,539
Post-route repair stage     n/a         2,526
Leakage recovery            549         590
Final stage                 20          27
==========================  ==========  ==========

The lane's detailed route (8 threads) and the top's detailed route and
repair stage (12 threads) are most of the run, and the lane's flow and the
top's flow follow one another, since the top is built on the lane's routed
views.

Results
=======

The lane's sign-off gave SIGNOFF PASS (25 items passed) with the figures of
lane-route-3: setup 10.149 ps at SS, hold 4.171 ps at FF. The top's
sign-off (3,262 s) gave SIGNOFF OPEN: 27 items passed, electrical open on
its pending row with the figures of top-route-7b (6 slew pins at SS, worst
``scan_cell_113/A`` 351.1 ps; ``wire15032/A`` 322.0 ps at TT and 320.5 ps at
FF), setup 7.396 ps at SS and hold 7.997 ps at FF, clock pin slew
47.3 ps, port register skew 32.3 ps, clock latency 454.4 ps at SS, DRC,
routing and LVS passing. Flat timing gave FLAT TIMING PASS with the figures
of top-route-7b (between pins +10.1 ps setup at SS and +2.9 ps hold at FF;
crossings +61.6 and +72.9 ps setup, +24.4 and +25.0 ps hold), and the
top's Vt mix was 96.9% RVT, 2.9% LVT and 0.2% SLVT. ``--record`` wrote the
same figures to ``runs/signoff.csv`` as the runs before, so the file is
unchanged.

The whole run took 17,276 s (4 h 48 min), within the 5 h asked for.

Both levels' flows reproduced the runs that their figures in the README
name. The top's repair stage ended as top-route-7's did (``Routed, after
repair``: setup 19.70 ps, hold 7.89 ps in the stage's own session, 4 slew
pins), leakage recovery changed the same 908 cells (``changes.txt``
identical), and the final netlist holds the same 3,153 hold buffers.

Every own check passed: the four-state check, the gate-level scan shift of
both levels with its damaged copy, the Vt mix of both levels, the floorplan
check of both routed databases, the clock reports, the combined drop and
flat timing.

Not judged
==========

The clone has no lock folder beside it, so sign-off's lock item was not
applicable in this run. ``signoff lock`` in the development checkout, whose
locked files are those of 458ccea, gave LOCK PASS. ``signoff run
--release`` was not run: it applies the release bars, under which the
top's open electrical item fails.
