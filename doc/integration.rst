=====================================
itapua-vr integration notes
=====================================

These notes give the GPU integrator what the block needs from its parent
and what it delivers: pins and budgets, clock, reset, scan, power, the
keep-out, the routing layers, the Vt mix and leakage, the hand-off views,
and the misses that remain. Each measured figure names the run that made
it; the run records are in ``runs/`` and the state of each sign-off item in
the README.

1 Block
=======

=====================  =========================================================
Item                   Value
=====================  =========================================================
Top cell               ``itapua_vr``, eight ``vr_lane`` partitions, eight SRAM
                       macros
Kit                    ASAP7, 0.7 V nominal; SS 0.63 V, TT 0.70 V, FF 0.77 V
Clock                  ``clk``, 941 ps at SS (1.0625 GHz), rising edge
Die                    498.528 x 332.640 um (165,830 um2), origin at (0, 0)
Core                   494.208 x 328.320 um, 2.16 um margin
Lane die               115.776 x 118.800 um (13,754 um2)
Modes                  ``func`` (``scan_en`` 0, ``test_mode`` 0), ``shift``
                       (``scan_en`` 1, ``test_mode`` 1)
=====================  =========================================================

2 Pins by edge
==============

Every pin is on M4 (west and east edges) or M3 (south edge). Every output
is driven from a register; every input is registered before any logic that
matters to timing, apart from ``rst_n``, which passes a two-flop
synchronizer.

Budgets are the delay outside the block, from the mean clock arrival at the
block's registers, in the constraint file ``flow/constraints/itapua_vr.sdc``.
Inputs are timed from a ``BUFx2`` driver, outputs into 10 fF.

=================================================  ======  =====================  ================
Pins                                               Edge    Budget in func         Budget in shift
=================================================  ======  =====================  ================
``s_axis_tdata[127:0]``, ``tuser[1:0]``,           west    425 ps of 941          2,400 ps (60%)
``tlast``, ``tvalid`` (in); ``s_axis_tready``
(out)
``m_axis_tdata[127:0]``, ``tuser[15:0]``,          east    375 ps of 941          2,400 ps (60%)
``tlast``, ``tvalid`` (out); ``m_axis_tready``
(in)
``clk``, ``rst_n``, ``scan_en``, ``test_mode``     south   ``scan_en``,           2,400 ps (60%),
                                                           ``test_mode`` 565 ps;  ``rst_n``
                                                           ``rst_n``              included
                                                           asynchronous
``scan_in[31:0]`` (in), ``scan_out[31:0]`` (out)   south   47 ps (5%)             2,400 ps (60%)
=================================================  ======  =====================  ================

Hold is timed with 0 ps outside at every port.

3 Clock
=======

``clk`` enters at the south edge in the middle channel and drives a
``BUFx24`` root buffer at the pin. A trunk with a non-default rule runs up
the channel to the spine, where an H-tree on the spine's middle line taps
the eight lanes, and a register tree with clock gates copied to at most 200
registers clocks the top's own registers and the SRAMs (specification
section 10.3). Each lane has its own tree from its ``clk`` pin; the top taps
it earlier by the lane's insertion delay.

The parent sees the latency from the ``clk`` pin to the registers given in
section 9 (clock report on the sign-off parasitics of the run named there).
The block uses one clock and has no generated clock. Clock gates are
``ICGx*`` cells with their test enable on ``scan_en``.

4 Reset
=======

``rst_n`` is active low and may change at any time (specification section
6). Its minimum length is 8 cycles of ``clk`` with ``rst_n`` low. After
``rst_n`` rises, ``s_axis_tready`` and ``m_axis_tvalid`` stay low after
the second, third and fourth rising edges and do not rise before the
fifth. A shorter pulse is not guaranteed to clear the block. In
``test_mode`` the synchronizer is bypassed.

5 Scan
======

The top has 32 chains, ``scan_in[i]`` to ``scan_out[i]``; the lanes' chains
(four a lane) are stitched into them. Flip-flops are ``SDFH`` cells, whose
output is inverted, so a chain inverts between flip-flops as its own
simulation shows; lockup latches (``DLLx1``) stand where a chain changes
clock branch. The chains are stitched by location after placement and
reordered by clock arrival once the clock tree is built, each run of
flip-flops keeping its members and ends; ``build/itapua_vr/cts/scan_chains.txt``
lists every chain in shift order. Shift runs with ``scan_en`` = 1 and ``test_mode`` = 1 at
4.0 ns (250 MHz) with 60% of the period outside. The project's scan shift check
(``make check-scan-top``) shifts a pattern through every chain of the
routed netlist.

6 Power
=======

One supply, ``VDD`` and ``VSS``. The parent connects to the top's M9 straps:
1.6 um wide, 25 um apart (offset 5.0 um), over M8 straps 1.6 um wide and
5.4 um apart that carry no signals. M7 joins M8 to the M6 straps that
cross the lanes at 5.4 um; the lanes' own grid is M1 and M2 rails with M5
straps 2.7 um apart. The static drop budget is 2% of the supply per rail,
shared 1.7% for the top and 0.3% inside a lane (specification section 11).

The following table gives the block's power at TT in ``func`` from
sign-off's power check of run release-4. The activity is that of the
testbench's workload run (``test=workload``, 3,340 ns at 941 ps), simulated
without cell delays, so glitch power is left out. Each lane counts with the
power of its own sign-off run on the same test. The SRAM row is an
estimate: the SRAM views are typical only, and sign-off adds the limits'
per-macro figures (4.0 mW for each ``fakeram_256x64``, 2.5 mW for each
``fakeram7_256x32`` and 2.0 mW for each ``fakeregfile_128x64``) to what
their Liberty gives.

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

The clock network's power is part of the internal and switching power of
its row. Sign-off's macro power (157.05 mW) is the eight lanes and the
eight SRAMs together. The workload run takes 591.9 nJ at TT.

7 Keep-out
==========

The keep-out is 20.088 x 20.250 um against the north edge of the spine,
4.752 um east of the middle channel, over the pin-free west end of lane 6.
It has a placement blockage, no rows, and a routing blockage on M1 to M4.
The block routes M5 to M7 over it and its M8 and M9 straps cross it. The
cluster may place there what needs only the layers from M5 up at its
parent level, such as a repeater channel on M6 and above; nothing of the
block is placed below M5 in it.

8 Routing layers
================

=====================  =========================================================
Level                  Layers
=====================  =========================================================
Lane                   M1 to M5 (signals M2 to M5); its abstract blocks M1 to
                       M5 over the whole lane
Top                    Signals M2 to M7, clock M5 to M7; M8 and M9 supply only
Parent                 M8 and M9 free between the supply straps only where the
                       block has none; above M9 nothing of the block
=====================  =========================================================

9 Timing, Vt mix and leakage
============================

Sign-off timing on the sign-off parasitics, worst slack in ps, from run
release-4 (one ``make signoff`` from a clean checkout of 7e5cf90, in which
both levels give SIGNOFF PASS; the top is timed with the lanes as their
Liberty views). Run release-6, on the present flow and checks, gave the
same figures:

=====  ======  ==============  ==============  ==============  ==============
Level  Mode    Setup SS        Setup FF        Hold SS         Hold FF
=====  ======  ==============  ==============  ==============  ==============
Lane   func    +10.1           +231.5          +30.5           +4.2
Lane   shift   +1311.1         +1455.5         +30.5           +4.2
Top    func    +4.4            +229.2          +38.0           +7.2
Top    shift   +691.2          +1073.5         +38.0           +7.2
=====  ======  ==============  ==============  ==============  ==============

Clock latency from the ``clk`` pin to the top's registers, sign-off's
mean arrival on release-4: 454.1 ps at SS, 342.9 ps at TT, 279.3 ps at
FF. The port registers lie within 41.8 ps of that mean at SS (sign-off's
limit 47.05 ps), 37.7 ps at TT and 35.4 ps at FF. The project's clock
report on the same parasitics gives a top register skew of 67.9 ps at SS,
58.2 ps at FF and 59.6 ps at TT, the lanes' registers +2.0 to +46.7 ps
after the top's mean at SS, and the SRAM clock pins -39.5 to +8.0 ps from
it.

Flat timing of the top with its eight lanes as netlists (``make
flat-timing`` on release-4's outputs) gives +10.1 ps of setup at SS and
+3.2 ps of hold at FF between pins, +45.6 ps of setup at SS on the paths
into the lanes and +87.9 ps out of them, and +15.6 and +21.7 ps of hold at
FF. The worst paths of each group are in the run records (``runs/``); the
full reports are in ``build/signoff/<level>/timing/<mode>/<corner>/``.

Vt mix and TT leakage of each level before and after leakage recovery
(``flow/scripts/leakage.tcl``, figures from its reports, which count cells
as ``make check-vt`` does: taps, fillers and macros left out). The SRAM
views are typical only, so any leakage figure that includes them is an
estimate; the figures below are the standard cells' only.

============  ==========  ===================  ===================  ===================  ============
Level         Recovery    RVT                  LVT                  SLVT                 TT leakage
============  ==========  ===================  ===================  ===================  ============
Lane          before      43,246 (82.6%)       8,602 (16.4%)        503 (1.0%)           18.49 uW
Lane          after       48,242 (92.2%)       3,862 (7.4%)         247 (0.5%)           12.97 uW
Top cells     before      55,928 (95.3%)       2,502 (4.3%)         267 (0.5%)           14.10 uW
Top cells     after       56,784 (96.7%)       1,765 (3.0%)         159 (0.3%)           12.55 uW
============  ==========  ===================  ===================  ===================  ============

The lane figures are from run lane-route-3, which release-2 and release-4
reproduced. The top's (its own cells, lanes and SRAMs left out) are from
run release-4, before recovery from the recovery stage's report and after
it from the project's Vt check on the final database. With its eight
lanes the block holds 477,516 standard cells, 92.7% RVT and 0.4% SLVT,
with 116.3 uW of standard-cell leakage at TT after recovery (162.0 uW
before).

On the lane, recovery moved 5,151 cells one
Vt up and left setup at +10.1 ps at SS (from +19.7) and hold at +4.2 ps at
FF. The 1,034 cells on the lane's boundary paths keep their cells, so that
the lane's views change only in the last digits (four constraint values a
corner, by at most 0.006 ps).

10 Hand-off views
=================

``make DESIGN=itapua_vr views`` builds, from the signed-off databases, into
``build/itapua_vr/views``:

- the top's GDS with the lanes merged,
- its LEF abstract,
- its Liberty at SS, TT and FF, each written in a session of its own from
  the constraint file without its driving cell (section 10.1),
- the gate-level Verilog netlist,
- SPEF at each corner,
- the SDC of each mode.

``make DESIGN=itapua_vr lane-views`` builds the same for the lane into
``build/vr_lane/views``. The views are built, not committed.

10.1 Arcs of the test and reset pins
------------------------------------

Each Liberty view is timed with the func constraints of its level, but with
``scan_en`` and ``test_mode`` free and with the hold check of ``rst_n``
kept. Every setup and hold check that sign-off makes on a pin in func or in
shift is then an arc of the view. The mode that each of these pins' arcs
come from is given in the following table.

==============  ===========================================================
Pin             Arcs
==============  ===========================================================
``scan_in``     Setup and hold to the first scan cell or lockup latch of
                each chain, which shift times (func leaves them idle).
``scan_en``     Setup and hold to every scan cell's select. Sign-off holds
                the pin constant in both modes, so these arcs are the
                integrator's only check of its switch between shift and
                capture.
``test_mode``   Setup and hold through the reset bypass (top only). Sign-off
                holds it constant in both modes. The lane does not read its
                ``test_mode`` pin, so the lane view has no arc on it.
``rst_n``       Top: setup to the reset synchronizer (func, bounded to one
                period) and through the bypass (shift), hold from shift,
                since ``rst_n`` is asynchronous in func. Lane: setup and hold
                to its boundary reset register, alike in both modes.
``scan_out``    Clock to output, which shift times.
==============  ===========================================================

``make model-arcs`` checks that every view at each corner has a setup and a
hold arc on each of these inputs.

The top's ``scan_en`` setup arc is long, because neither sign-off mode nor
the flow times ``scan_en`` for setup at the top, and the lane's own view
gives its select tree 960 ps at SS. The top's views of runs release-5
and release-6 read 4,454 to 4,937 ps at SS, 3,198 to 3,293 ps at TT and 2,415 to
2,469 ps at FF, more than one 4.0 ns shift cycle at SS, because the pin
reaches the top's select pins through a chain of placement buffers in
series. ``scan_en`` must therefore settle at least two shift cycles before
a capture edge. The other arcs of these views at SS, in ps:

==============  ==================  ==================
Pin             Setup               Hold
==============  ==================  ==================
``scan_in[0]``  -149.6 to -145.4    194.8 to 203.2
``test_mode``   334.2 to 348.4      121.8 to 138.2
``rst_n``       326.9 to 341.2      313.4 to 325.0
==============  ==================  ==================

11 Misses
=========

The misses that remain are listed in the README's open items and in
``signoff/pending``, each with its figure.
