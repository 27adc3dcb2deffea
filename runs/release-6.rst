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

Steps
=====

The first ``make signoff`` ran until the top's detailed routing, 80
minutes into it, when the run was stopped with the machine's session. The
build folder was kept, and ``make signoff`` was started again in the same
clone on it. The flow's stages that had ended were kept (their inputs'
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

and of the second, when this record was written (``top-flow`` counts from
the detailed route):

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

The top's flow, stage by stage (the flow's own session figures; where a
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

Not judged
==========

The top's sign-off, combined drop, flat timing and clock report: the
top's sign-off was running when this record was written.
