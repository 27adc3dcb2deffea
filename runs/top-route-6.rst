=====================================================
top-route-6: post-route repair and leakage recovery
=====================================================

.. image:: top-route-6.png

The routed top of top-route-5 (clock tree stage rebuilt with the SRAM clock
fix of 59a77e9) was passed through the post-route repair stage
(``flow/scripts/eco.tcl``, ``make DESIGN=itapua_vr eco``, 12 threads) and
then through leakage recovery and the final stage (``make DESIGN=itapua_vr
final``, flow of commits aa25c18 and 8c90a1b). The picture is the final GDS
down to its cells, M1 to M5, drawn by ``make gds-image``: the eight lanes'
cells, the top's spine with its six SRAM pairs and stacks, and the keep-out
(white, north of the spine, east of the middle channel).

The top is built against the views of lane-route-2 and signed off against
those of lane-route-3 (the lane after its own leakage recovery). The two
differ in four constraint values a corner, by at most 0.006 ps
(runs/lane-route-3.rst); the top's stages were not run again for them, with
``make -o`` on the lane's views and on the top's elaboration stamp, which
would otherwise have started the top again from its scan stage.

Post-route repair
=================

The stage extracts the routed top as sign-off does, repairs slew,
capacitance, setup and hold on those parasitics, legalizes only the new and
resized cells, and routes again on the guides (``build/itapua_vr/eco/eco.log``):

====================================  ==============  ==============  ==========
Point                                 Setup (ps)      Hold (ps)       Slew pins
====================================  ==============  ==============  ==========
Routed, before repair                 +0.9            -9.7            8
After repair, new nets estimated      +22.0           +12.0           0
Routed, after repair                  +20.7           +9.6            3
====================================  ==============  ==============  ==========

Repair inserted 219 hold buffers and 7 slew buffers and changed one cell's
Vt; 226 instances and 447 nets were touched. The detailed route of the
whole top on its guides ended with 0 violations; the stage took 38 min.
The clock steps of the stage stay off (``ECO_CLOCK = 0``), as on
top-route-2.

Leakage recovery
================

``flow/scripts/leakage.tcl`` (select step 3.4 min, apply step 2.3 min):

::

    Before leakage recovery:            After leakage recovery:
      Corner  Setup (ps)   Hold (ps)      Corner  Setup (ps)   Hold (ps)
      ss            20.7        36.1      ss            10.3        35.7
      ff           230.8        10.2      ff           231.0        10.2
    Vt mix before leakage recovery:     Vt mix after leakage recovery:
      Vt     Cells  Share  TT (uW)        Vt     Cells  Share  TT (uW)
      RVT    57543  95.5%    6.549        RVT    58480  97.0%    6.638
      LVT     2477   4.1%    4.750        LVT     1641   2.7%    4.012
      SLVT     239   0.4%    2.676        SLVT     138   0.2%    1.457
      Total  60259 100.0%   13.975        Total  60259 100.0%   12.107
    leakage.tcl: 994 cells changed, 0 of them with a new footprint

GDS
===

The first sign-off run on this database failed ``lvs`` on one item:

::

    fail gds/wires: 7 wires, vias or pins of the database are missing from
    the GDS: on M2 at 296.394 125.163 um, on M2 at 46.734 128.637 um, on M2
    at 22.794 172.215 um, on M2 at 368.214 172.683 um, on M2 at 180.696
    173.925 um and 2 more

Each place is the end of a routed wire of the form ``( 296400 * ) ( 296397
* 0 )``: a segment that ends with the default extension, then a 3 nm tail
back into it with no extension. The DEF reader joins the two collinear
segments into one path that ends at the tail without extension, which
loses the first segment's 6 nm of extension. ``flow/scripts/gds.py`` now
drops such tails when they are shorter than the smallest half width (9 nm)
before it reads the DEF; it dropped 7 of the 695 tails at wire ends on the
top and 5 of 2,321 on the lane. A probe of the new GDS finds M2 at each of
the five named places, where the old one had none beyond the cells'
shapes. Both levels' GDS were written again, and both sign-off runs were
run again on them.

Sign-off
========

The run on the new GDS (``signoff run signoff/itapua_vr.toml -j 8``) was
stopped after 40 min, once the routing item had failed, with these items
judged:

==============================  ==========================================================
Item                            Result
==============================  ==========================================================
lock, size, design, bench,      pass
structure, crossings, coverage
equiv, gatesim, rtl             pass (rtl on the routed top, with its 22 gate-level runs)
placement, grid, parasitics     pass
power, ir, macros               pass
slack                           pass, 37 items: every setup and hold item at SS, TT and
                                FF in func and shift (top-route-5: hold -2.6 ps at FF);
                                the tool asked for the slack row of signoff/pending to go
corners, exceptions,            pass
constrained, sdc, mutants
lvs                             pass, 7 items (the first run, before the GDS fix: 6 of 7,
                                gds/wires)
routing                         FAIL, 5 of 17 items: Min_Area 29,890 on M2, 2,354 on M3,
                                1,562 on M4, 995 on M5; Corner_Spacing 402 on M2, 3,990 on
                                M3, 1,052 on M4, 63 on M5, 3 on M6; EOL keep-out 6 and
                                metal spacing 2 on M2
drc, clocks, electrical,        not judged (the run was stopped)
record
==============================  ==========================================================

The routing markers lie everywhere on the top, on nets that the stage's
detailed route had just left with no violation. The cause is in the repair
stage: ``eco.tcl`` extracted the routed database for its report and then
wrote it, and ``extract_parasitics`` rewrites the wires of every net in the
session's database (the leakage stage's comments record the same on the
lane, where it writes before extracting, and its lane passed routing). So
the written database, and the leakage and final stages after it, carried
the rewritten wires. ``eco.tcl`` now writes the database before its last
extraction, and the top is rebuilt from the repair stage (top-route-7).
The timing figures of this run are those of the rewritten wires, and are
not kept as the top's sign-off.

The project's own checks on this database: Vt mix VT PASS (RVT 97.0%, LVT
2.7%, SLVT 0.2%, 12.1 uW at TT); scan shift SCAN PASS, 32 of 32 chains;
floorplan check FAIL on one of 21 items, ``wire_layers``, which finds
shapes below M2 on net14473 and net14531, two scan-enable nets of the
repair stage's new buffers, whose DEF shows only M1 pin starts; this is
left to the rebuilt database to settle.

Flat timing (``make flat-timing``) on this top's sign-off parasitics and
lane-route-3's: every crossing path passes (setup +61.6 ps top to lane and
+65.9 ps lane to top at SS, hold +24.2 and +24.8 ps at FF), but the run
fails with setup -12.4 ps at SS in func on 58 endpoints off the crossing
paths, and reports 3,956 top drivers without parasitics. The endpoints
were not read out; the run is to be repeated on the rebuilt top. The
lane's own setup slack after recovery, +10.1 ps, leaves little for a lane
path that is slower in the flat netlist than alone.
