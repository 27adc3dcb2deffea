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

``build/signoff/summary.txt`` when this record was written:

::

    xprop                  pass     59 s
    lane-flow              pass  11112 s
    vt-lane                pass     80 s
    lane-views             pass    173 s
    floorplan-lane         pass    169 s
    scan-lane              pass    266 s
    lane-signoff           pass   2863 s  SIGNOFF PASS vr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    clock-lane             pass    207 s

This machine runs the flows about 2.5 times slower than release-4's and
1.6 times slower than release-5's: the lane's flow took 11,112 s against
4,426 s and 6,853 s, of which detailed routing 6,997 s (19.7 GB), global
routing 1,294 s and leakage recovery 1,339 s. It ran alone but for CI at
``nice`` 19 during the lane's global route.

Lane
====

The lane reproduced release-5 and so release-4: SIGNOFF PASS, 27 items,
lock and goals included, and ``--record`` left ``runs/signoff.csv`` as
release-5 wrote it (setup +10.1 ps at SS, hold +4.2 ps at FF, 7,369 um2 of
cells, 12.796 mW at TT, 6.72 crossings and 15.46 pixels a cycle). The
clock report on sign-off's parasitics gives release-5's figures: insertion
237.4 ps at SS, 141.6 ps at FF and 176.1 ps at TT, skew 33.3, 23.6 and
26.5 ps. The lane's four-state simulation, Vt mix, floorplan and scan
shift checks passed.

Top
===

The top's flow had run synthesis (151 s), the power grid (307 s),
placement (1,316 s), the clock tree (611 s) and global routing (1,344 s,
48 hold buffers as in release-4, setup +10.6 ps and hold +12.1 ps at its
end in the flow's session), and was in detailed routing: 80 minutes in,
1,109 violations were left after its third pass (release-4's whole
detailed route took 2,191 s).

Not judged
==========

The top's sign-off, views, ``model-arcs``, flat timing, combined drop and
own checks: the top's flow had not ended when this record was written.
The build folder is kept, and ``make signoff`` started again on it goes on
from the last finished stage.
