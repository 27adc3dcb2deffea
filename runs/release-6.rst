=========================================================================
release-6: make signoff of release-5's flow on a new machine
=========================================================================

``make signoff`` was started in a new clone of commit 2af9c8b,
with an empty build folder of its own and the locked limits beside the
clone, so that sign-off's lock item is judged. Commit 2af9c8b differs from
release-5's commit e84809e only in the README, the run records and the
integration notes, so the run builds release-5's design with release-5's
flow and checks. Release-5 lost its build folder with its machine during
the top's sign-off; this run is to give the top's sign-off, flat timing,
combined drop and clock report on outputs of the present flow files.

Result: the lane SIGNOFF PASS (27 items); the top SIGNOFF OPEN, 28 items
passed and its goals item open on the two sustained rates alone, which
``signoff/pending`` lists; every recorded figure but the two rates, the
combined drop, flat timing and the clock reports as in release-4; the
GDS picture byte for byte ``runs/release-4.png``, so no picture of its
own is committed.

Steps
=====

The first ``make signoff`` ran until the top's detailed routing, 80
minutes into it, when the run was stopped. The build folder was kept, and
``make signoff`` was started again on it, in a new clone of the same
commit at the same path. The flow's stages that had ended were kept (their inputs'
content was unchanged); the step driver ran the lane's checks and
sign-off again, and the top's flow went on from its detailed route.
``build/signoff/summary.txt`` of the first run:

::

    xprop                  pass     59 s
    lane-flow              pass  11112 s
    vt-lane                pass     80 s
    lane-views             pass    173 s
    floorplan-lane         pass    169 s
    scan-lane              pass    266 s
    lane-signoff           pass   2863 s  SIGNOFF PASS vr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    clock-lane             pass    207 s

and of the second (``top-flow`` counts from the detailed route):

::

    lane-flow              pass      1 s
    lane-views             pass      0 s
    xprop                  pass     53 s
    vt-lane                pass     77 s
    floorplan-lane         pass    186 s
    scan-lane              pass    304 s
    lane-signoff           pass   2978 s  SIGNOFF PASS vr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    clock-lane             pass    206 s
    top-flow               pass  13044 s
    vt-top                 pass     68 s
    floorplan-top          pass    207 s
    scan-top               pass    424 s
    top-views              pass    443 s
    model-arcs             pass     12 s
    top-signoff            pass   3087 s  SIGNOFF OPEN itapua_vr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    drop                   pass      0 s
    clock-top              pass    152 s
    flat-timing            pass    323 s
    total                  -     16532 s

``make signoff`` returned 0. The first run took 5 h 32 min up to its stop,
the second 4 h 36 min. The steps on the run's path add up to 31,468 s
(8 h 44 min) on this machine: the lane's flow 11,112 s, its views 173 s,
the top's flow 16,773 s (3,729 s up to global routing in the first run,
13,044 s in the second), the top's sign-off 3,087 s and flat timing
323 s; the other steps ran beside them.

This machine runs the lane's flow about 2.5 times slower than release-4's
and 1.6 times slower than release-5's: 11,112 s against 4,426 s and
6,853 s, of which detailed routing 6,997 s (19.7 GB), global routing
1,294 s and leakage recovery 1,339 s. The top's stages took 16,734 s in
all (release-4: 8,577 s for the whole flow), from each stage's own time
file:

==========================  ==========  ==========
Stage (s)                   release-6   release-4
==========================  ==========  ==========
Synthesis and scan          171         56
Floorplan and grid          333         99
Global placement            1,042       418
Placement                   274         106
Clock tree                  611         244
Global route and repair     1,344       433
Detailed route              5,041       2,191
Post-route repair stage     3,697       2,240
Leakage recovery            566         399
Patch stage                 3,498       2,216
Trim stage                  117         99
Final stage                 39          30
==========================  ==========  ==========

The detailed route's first start, stopped after 80 minutes, is not
counted. Both detailed routes and the post-route stages peaked at 19.5 to
21.8 GB.

Lane
====

The lane reproduced release-5 and so release-4 in both runs: SIGNOFF
PASS, 27 items, lock and goals included, and ``--record`` left
``runs/signoff.csv`` as release-5 wrote it (setup +10.1 ps at SS, hold
+4.2 ps at FF, 7,369 um2 of cells, 12.796 mW at TT, 6.72 crossings and
15.46 pixels a cycle). The clock report on sign-off's parasitics gives
release-5's figures: insertion 237.4 ps at SS, 141.6 ps at FF and 176.1 ps
at TT, skew 33.3, 23.6 and 26.5 ps. The lane's four-state simulation, Vt
mix, floorplan and scan shift checks passed.

Top
===

The top's flow, stage by stage (the flow's own timing figures; where a
figure of release-4, release-5 or top-route-10, whose design release-4
gave again, is at hand, it is equal):

- global route: 48 hold buffers (release-4), setup +10.6 ps and hold
  +12.1 ps at its end;
- detailed route: 0 violations after 17 passes, 584,748 um of wire;
- post-route repair stage: 106 hold buffers and -4.24 ps of total
  negative setup slack at its end (release-5);
- leakage recovery: setup -4.2 ps at SS (release-5) and hold -0.4 ps at
  FF;
- patch stage: setup -1.3 ps at SS and hold +7.2 ps at FF (top-route-10),
  no pin over a slew or capacitance limit;
- trim stage: one cell changed, ``_073792_`` OR5x1 from LVT to SLVT
  (release-4, release-5);
- final netlist: 1,399 hold buffers; the GDS picture
  (``build/itapua_vr/final/itapua_vr_gds.png``) is byte for byte
  ``runs/release-4.png``.

The top's Vt mix, floorplan and scan shift checks passed, and so did
``model-arcs`` on the top's final views at SS, TT and FF: 35 of 35 pins
with setup and hold arcs at each corner, none unread, and the damaged copy
failed. The arcs equal release-5's to the printed digit (integration
notes, section 10.1), for example at SS ``scan_en`` setup 4,453.7 to
4,937.1 ps and ``rst_n`` hold 313.4 to 325.0 ps.

Top sign-off
============

``signoff run signoff/itapua_vr.toml -j 12 --record`` (3,087 s): SIGNOFF
OPEN, 28 items passed, goals open, frozen, antenna, rebuilt, faults and
record not applicable. The goals item passes the outline's three figures
and fails on the two sustained rates of the workload run, 6.72 crossings
and 15.46 pixels a cycle against 8.0 and 16.0, which ``signoff/pending``
lists. Every other item passes as in release-4 (29 items then, when the
workload run gave 8.00 and 16.00 by the per-band measure). The recorded
figures, against those that release-4 wrote to ``runs/signoff.csv``:

====================================  ==============  ==============
Figure                                release-6       release-4
====================================  ==============  ==============
Setup slack at SS (func and shift)    +4.385 ps       +4.385 ps
Hold slack at FF (func and shift)     +7.241 ps       +7.241 ps
Synthesized cells (sign-off count)    53,757          53,757
Cell area (top's own cells)           8,343.36 um2    8,343.36 um2
Wire length                           584,712 um      584,712 um
Power at TT, workload run             177.224 mW      177.224 mW
Timed endpoints                       44,663          44,663
====================================  ==============  ==============

``--record`` rewrote two values of ``runs/signoff.csv``, the top's
``bench_crossings_per_cycle`` (8 to 6.72) and ``bench_pixels_per_cycle``
(16 to 15.46); its 16 other figures of the top, and the lane's 16, came
out as the file held them. The mutants item kept release-4's two
survivors (``u_lane3.reset`` stuck at 0 for ``x4_valid``,
``u_lane4.u_segment.hold`` stuck at 1 for ``x5_left_clip``). DRC ran on
340 of the die's 1,700 windows, as sign-off draws them.

Checks after sign-off
=====================

- Combined drop: DROP PASS, 0.934% on VDD and 0.919% on VSS (top 0.814 /
  0.813, lane 0.120 / 0.106), as release-4.
- Flat timing: FLAT TIMING PASS, paths between pins +10.1 ps setup at SS
  and +3.2 ps hold at FF; crossing paths setup +45.6 ps top to lane and
  +87.9 ps lane to top at SS, hold +15.6 and +21.7 ps at FF; port paths
  reported apart at -15.0 ps at SS (7 endpoints), as release-4.
- The top's clock report on sign-off's TT parasitics: register skew
  67.9 ps at SS, 58.2 ps at FF and 59.6 ps at TT; SRAM clock pins -39.5 to
  +8.0 ps from the registers' mean at SS, and lanes +2.0 to +46.7 ps after
  it at SS, as release-4; lanes +13.6 to +39.1 ps after it at FF.

Not judged
==========

``signoff run --release`` was not run on these outputs: the top's
sign-off is open on its goals item, which ``--release`` fails.
