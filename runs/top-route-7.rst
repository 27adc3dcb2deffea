=========================================================================
top-route-7: repair stage rebuilt, clock leaves split, recovery margin
=========================================================================

.. image:: top-route-7.png

The routed top of top-route-5 was passed again through the post-route
repair stage (``flow/scripts/eco.tcl``, 12 threads), leakage recovery and
the final stage, with the fixes of commits b829c28 (the repair stage writes
its database before it extracts), 2df169c and 13f0b6f (clock leaf split,
slew margin, guides) and ff622fe (recovery margin on the top). The picture
is the final GDS down to its cells, M1 to M5 (``make gds-image``).

The run is in two parts. top-route-7a is the database with recovery at the
flow's setup margin (10 ps); top-route-7b is the same repaired database
with recovery at 25 ps on the top, which is the flow of ff622fe. The
figures below name the part they come from. Like top-route-6, the top's
stages up to routing were kept with ``make -o`` against the views of
lane-route-3; a ``make signoff`` from a clean checkout rebuilt them and
gave the same clock tree, global route and detailed route reports and the
same repair stage log (see the last section).

Clock pin slew
==============

Sign-off's clock item failed top-route-5 with four clock pins at 61.0 ps of
slew at TT against 60. On top-route-6's sign-off parasitics the four pins
(``u_output_stage.m_axis_tdata[72]``, ``[113]``, ``[85]``, ``[117]``) read
61.0 to 61.2 ps at TT and 68.1 to 68.3 ps at SS, all on one leaf net,
``clknet_leaf_251_clk_regs``: its 16 registers lay between x = 328 and
484 um, in two groups, with the BUFx16f between them. A second leaf net,
``clknet_leaf_259_clk_regs``, spanned 127 um with pins at 59.7 ps. The wire,
not the buffer, set the slew: in a trial on that database, the same buffer
in SLVT gave 59.6 ps and a BUFx24 in SLVT 58.3 ps at TT.

The repair stage now splits each leaf net that has a register clock pin
over 60 ps at SS (``ECO_CLOCK_SLEW``) at the widest gap between its
registers, along its longer side, and gives the group farther from the
buffer a buffer of the same type at its centre, fed from the same parent
net:

::

    eco.tcl: clknet_leaf_259_clk_regs split at a gap of 49.0 um: 8 registers on clkbuf_split_0 at (330.1, 124.1) um
    eco.tcl: clknet_leaf_251_clk_regs split at a gap of 83.2 um: 7 registers on clkbuf_split_1 at (471.4, 165.3) um
    eco.tcl: 2 clock leaf nets split for clock pin slew over 60 ps at SS

The first run of the stage made the two nets before the incremental global
route started. It routed for 54 min and then stopped on unrouted nets. A
trial up to the global route found the cause: made before
``global_route -start_incremental``, the two new nets had no guides (the
old leaf nets kept their old ones, 78 and 57), and made after it they had
32 and 34, with every net guided. The split now follows the start of the
incremental route, and the stage stops before the detailed route if any
net of two pins or more has no guides.

Sign-off's clock item on top-route-7b: 10 of 10 items pass, clock pin slew
47.3 ps at worst, port register skew 32.3 ps, clock latency 454.4 ps at SS.

Post-route repair
=================

``build/itapua_vr/eco/eco.log``:

====================================  ==============  ==============  ==========
Point                                 Setup (ps)      Hold (ps)       Slew pins
====================================  ==============  ==============  ==========
Routed, before repair                 +0.9            -9.7            8
After repair, new nets estimated      +22.0           +12.0           0
Routed, after repair                  +19.7           +7.9            4
====================================  ==============  ==============  ==========

Repair inserted 18 slew buffers in 17 nets (slew and capacitance repaired
with a margin of 10% of the limit) and 227 hold buffers, resized one cell
and changed one cell's Vt; with the two split buffers, 248 instances were
added, changed or moved and 487 nets touched. The detailed route of the
whole top on its guides ended with 0 violations; the stage took 53 min at
12 threads while other jobs ran on the machine.

The slew margin did not hold after the route: 4 pins in the stage's count
and 6 in sign-off's (next section). The repair stage judges the nets that
it makes as wire loads (EST-0027: no estimated parasitics). A trial that
estimated every net from its placement before reading the extracted
parasitics, so that new nets would get placement estimates, stopped repair
at once (EST-0104, inconsistent parasitics state) and was not kept.

Leakage recovery
================

``flow/scripts/leakage.tcl``:

=================  ==============  ==============  ======  ======  ======  ============
Database           Setup SS (ps)   Hold FF (ps)    RVT     LVT     SLVT    TT (uW)
=================  ==============  ==============  ======  ======  ======  ============
Before recovery    +19.7           +8.0            95.5%   4.1%    0.4%    14.04
7a (10 ps margin)  +10.4           +8.0            97.0%   2.7%    0.2%    12.05
7b (25 ps margin)  +19.8           +8.0            96.9%   2.9%    0.2%    12.32
=================  ==============  ==============  ======  ======  ======  ============

7a changed 1,004 cells and 7b 908, none with a new footprint. Of 60,280
cells (taps, fillers and macros left out), ``make check-vt`` on 7b gives
VT PASS: RVT 96.9%, SLVT 0.2%.

Sign-off on 7a failed one slack item:

::

    fail setup/func/SS: -0.002686 ns (at least 0), m_axis_tready to
    u_output_stage.m_axis_tdata[6]$_DFFE_PP_/D; 4 of 22154 endpoints miss,
    by 0.005947 ns in all

The stage had left that path at +10.4 ps. The difference is in the port
budget's reference: the SDC counts port delays from the register whose
clock arrival is nearest the mean (``at_mean_arrival``), and the stage's
session, with SS, FF and TT loaded, took a register at 473.1 ps at SS,
where sign-off's one-corner session took ``u_edge_setup.stage_x[6][9]`` at
486.3 ps. Leakage recovery on the top now keeps 25 ps of setup at SS
(``flow/leakage.mk``), and endpoints under it keep their own slack; the
lane keeps the flow's 10 ps, since its views must not change. Sign-off's
slack item on 7b passes, 36 of 36 items: setup +7.4 ps at SS, +143.3 ps at
TT, +217.7 ps at FF in func; hold +8.0 ps at FF, +20.1 ps at TT, +35.3 ps
at SS.

Sign-off
========

Three runs with ``--only`` on 7a (``build/signoff/top7``,
``top7_rest``, ``top7_drc``) and one on 7b (``top7b``: slack, power, lvs,
clocks, electrical):

==============================  ==========================================================
Item                            Result
==============================  ==========================================================
lock, size, structure, design,  pass (7a)
bench, crossings, coverage
equiv, gatesim, rtl             pass (7a; gatesim 22 of 22, rtl 7 of 7)
placement, grid, parasitics,    pass (7a)
corners, macros, ir
exceptions, constrained, sdc,   pass (7a; mutants 2 of 2 items)
mutants, levels, goals
routing                         6 of 7 items pass on 7a; the seventh is the pending row
                                itapua_vr:routing, under which nothing failed any more,
                                so the row was removed (top-route-6: 12 of 17 rules)
clocks                          pass on 7b, 10 of 10; on 7a only the pending row
                                itapua_vr:clocks failed, under which nothing failed, and
                                the row was removed
slack                           7a: FAIL, setup -2.7 ps at func SS (above); 7b: pass, 36
                                of 36
lvs, power                      pass on 7b (lvs 7 of 7)
electrical                      open, 7 of 13 items: 6 pins over the slew limit at SS in
                                func and shift, worst scan_cell_113/A 351.1 ps and
                                wire18039/A 345.1 ps against 320; 1 at TT and FF,
                                wire15032/A 322.0 and 320.5 ps
drc                             pass on 7a (``--only drc``, 4 jobs, 103 min): 3 of 4
                                items; the fourth was the pending row itapua_vr:drc,
                                under which nothing failed, and the row was removed.
                                The deck ran on 340 of the die's 1,700 windows; 346,164
                                markers lie in 18 rules that stock blocks break too and
                                are not judged
==============================  ==========================================================

The slew misses are the nets of two scan inputs (``scan_in[8]``,
``scan_in[2]``, ``scan_in[30]``), driven from their ports, and one net of a
repair buffer; each runs about 120 um from the south edge into the spine
through a channel between two lanes. ``wire15033`` (BUFx12f) drives
``wire15032``'s 121 um with 22.7 ps of slew at its own output and 329 ps at
the far end at SS. The row of ``signoff/pending`` names the three attempts:
the flow's repair (top-route-5, 8 pins), the repair stage (top-route-6, 3
in its count) and the repair stage with a 10% margin (this run).

Own checks
==========

On 7a unless noted:

- Floorplan check (``make check-floorplan``, final stage): FLOORPLAN CHECK
  PASS, 21 of 21 items. ``wire_layers`` passes (1,216,368 shapes on 61,493
  nets, none below M2 or above M7): its finding on top-route-6 came from
  the rewritten wires.
- Scan shift (``make check-scan-top``): SCAN PASS, 32 of 32 chains.
- Vt mix: VT PASS on 7a and on 7b (table above).
- Clock report on sign-off's parasitics (``make clock-report``): top
  register skew 62.2 ps at SS, 50.6 ps at FF, 52.2 ps at TT; mean insertion
  446.0 ps at SS; SRAM clock pins 2 to 45 ps after the top's mean; lanes'
  effective arrival 0.2 to 13.8 ps after it at SS and 11.7 to 24.6 ps at FF.
- Hold buffers in the final netlist: 3,153 (``hold*`` cells), against
  hundreds targeted.

Flat timing on top-route-6's outputs, read again with the five worst paths
of any kind, named the -12.4 ps of that run: 58 endpoints behind
``m_axis_tready``, whose input delay the flat netlist counts from a lane 6
register at 497 ps at SS. Flat timing now judges the paths between pins and
reports port paths apart (verification document, section 4.5); on
top-route-6's outputs the paths between pins have +10.1 ps at func SS.

A clean ``make signoff``
========================

``make signoff`` was started in a new clone of commit e7041a7, with a build
folder of its own, while the runs above went on beside it on the same
machine. It ran in three segments in that clone:

1. From the empty build folder at e7041a7 (4 h 4 min). Files of later
   commits were taken in before the stages that read them began:
   ``flow/scripts/eco.tcl`` of 13f0b6f before the top's repair stage, the
   flat timing scripts and ``signoff/pending`` of 0c9b36a before their
   steps. The lane's flow (6,335 s), views (227 s) and sign-off (1,537 s,
   SIGNOFF PASS, setup 10.149 ps and hold 4.171 ps, the figures of
   lane-route-3), its Vt, floorplan, scan and clock checks passed. The
   top's clock tree, global route and repair stage reports were the same as
   those of the runs above, and its detailed route log the same but for its
   times. The segment was stopped at the top's leakage stage once the
   recovery margin of ff622fe was known: make reads ``flow/leakage.mk``
   when it starts, so the new margin could not reach the running step.
2. ``make signoff`` again in the same clone at ff622fe (51 min). It reran
   the lane's recovery, whose settings file had changed, found the lane's
   views unchanged, reran the top from its recovery stage (726 s), its
   views, scan, Vt and floorplan checks, and the lane's sign-off (SIGNOFF
   PASS again). It was stopped in the top's sign-off, which had read
   ``signoff/pending`` with the DRC row at its start, after DRC had passed
   on top-route-7 (a row under which nothing fails fails the run).
3. At abb3fdb, without that row, the rest of the run's steps, with make's
   own step targets: ``make -j 4 step-top-signoff step-clock-top step-drop
   step-flat-timing`` with ``-o`` on the steps already done.

The top's sign-off in the third segment (``signoff run
signoff/itapua_vr.toml -j 8 --record``, 3,693 s): SIGNOFF OPEN, 27 items
passed, electrical open (its pending row), lock, frozen, antenna, rebuilt,
faults and record not applicable (the clone has no lock folder beside it,
and ``--record`` wrote 17 figures to ``runs/signoff.csv``). Its figures are
those of top-route-7b: setup +7.4 ps at SS, hold +8.0 ps at FF, clock slew
47.3 ps, port register skew 32.3 ps, die 165,830.4 um2, core 162,258.4 um2,
75.6% of it used. Combined drop 0.947% VDD, 0.974% VSS (DROP PASS); clock
report as above. ``runs/signoff.csv`` is that run's record.

The three segments together ran every step of ``make signoff`` once on the
flow of ff622fe, but they are not one run, and the run time of an
uninterrupted run is not measured: from the step times, with other jobs on
the machine, about 5.5 h (lane flow 1.8 h, views 4 min, top flow 2.4 h,
top sign-off 1.0 h, flat timing and the checks after it 17 min).

The summary of the second and third segments (``build/signoff/summary.txt``;
the first segment's lines are given above):

::

    xprop                  pass     19 s
    lane-flow              pass    629 s
    lane-views             pass      0 s
    vt-lane                pass     31 s
    floorplan-lane         pass     67 s
    scan-lane              pass    118 s
    top-flow               pass    726 s
    vt-top                 pass     53 s
    floorplan-top          pass    133 s
    scan-top               pass    301 s
    top-views              pass    353 s
    lane-signoff           pass   1359 s  SIGNOFF PASS vr_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    clock-lane             pass    120 s
    top-signoff            pass   3693 s  SIGNOFF OPEN itapua_vr (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    drop                   pass      1 s
    clock-top              pass    145 s
    flat-timing            pass    989 s

A step passes when its command exits 0; SIGNOFF OPEN exits 0 and is not a
sign-off. Flat timing on these outputs: FLAT TIMING PASS, between pins
+10.1 ps of setup at SS and +2.9 ps of hold at FF, the figures of
top-route-7b.
