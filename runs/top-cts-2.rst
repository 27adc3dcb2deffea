=========================================================================
top-cts-2: SRAM clock buffers on taps chosen by arrival (trial)
=========================================================================

.. image:: top-cts-2.png

The top after global routing on this trial's flow: eight lanes in two
rows, the spine between them with the tile store's six SRAMs in the west
and the output buffer's pair in the east, the keep-out outlined in red
(``flow/scripts/layout_image.py`` on the global route's DEF).

Question
========

The hold-buffer report (``make DESIGN=itapua_vr hold-chains``) on
top-route-9's final database and sign-off parasitics at FF classes each
chain of hold buffers by the worst path through it:

::

    Class                             Chains  Buffers   Skew med   Skew min   Skew max
    input port -> data input             381      650          -          -          -
    lane output -> data input             10       25     -202.7     -238.0     -196.0
    register -> SRAM input               699     1139     -133.4     -155.2      -63.6
    register -> data input               169      218     -112.4     -133.4      -62.5
    register -> scan input               255      397      -68.2     -113.3      -45.9
    Total                               1514     2429

Every chain sees the capture clock at least 45 ps after the launch clock.
Nearly half the buffers delay paths into the SRAMs, whose views ask for
50 ps of hold, and the worst such path shows why: the address register's
leaf arrives at 251.5 ps at FF, the output buffer's SRAM clock pin at
370.0 ps, behind two repeaters of a register-tree net (``wire15146``,
``wire15148``) and its own ``BUFx8`` at 68.3 ps. The tree stage hangs each
SRAM clock buffer where its nearest leaf buffer's input comes from, and
for the output buffer's pair that net is a repeated wire across the
spine.

Change
======

After the delay chain, each SRAM clock buffer whose pin is more than 10 ps
off the top registers' mean arrival at either corner moves to the
ungated clock net within 80 um that brings the pin closest to that mean at
both corners, counting the net's wire to the buffer at 0.5 ps/um; the
moved buffers' nets then get their repeaters (``sram_taps`` in
``flow/itapua_vr/cts.tcl``, which runs where ``SRAM_TAPS`` in
``flow/itapua_vr.mk`` is 1; the trial ran it, and the flow set it to 1 once
the trial had been signed off as top-route-10). Nothing else changed; the stage was run from
top-route-9's placement, at the same thread count.

Results
=======

The clock tree stage (tree, then setup and hold repair at SS and FF on
estimated wires) and the global route stage, against top-route-9's:

==================================  ============  ============
                                    top-route-9   top-cts-2
==================================  ============  ============
Hold endpoints before repair (FF)   697           428
Hold buffers, tree stage            2,207         1,235
Setup after the tree's repair       -84.98 ps     -21.57 ps
Setup TNS after the tree's repair   -4,641 ps     -66 ps
Hold buffers, global route stage    66            48
Setup after global route repair     +10.34 ps     +10.60 ps
Hold after global route repair      +12.09 ps     +12.06 ps
Global route overflow               0             0
Cells after global route            59,560        58,577
==================================  ============  ============

Eight of the ten SRAM clock buffers moved. The clock report on the global
route's database (wires estimated from placement), offset of each SRAM
clock pin from the top registers' mean:

==============================  ==================  ==================
SRAM                            top-route-9 SS/FF   top-cts-2 SS/FF
==============================  ==================  ==================
output buffer, high             +85.1 / +72.2       -32.1 / -17.1
output buffer, low              +81.1 / +68.6       -39.9 / -22.1
tile store, edge even 0         +40.7 / +34.6       -23.1 / -11.6
tile store, edge even 1         +19.8 / +14.7       -27.3 / -13.7
tile store, edge odd 0          +19.9 / +14.8       -25.2 / -13.4
tile store, edge odd 1          +29.7 / +26.4       -26.5 / -16.0
tile store, path 0 and 1        +10.5 / +6.6        +9.1 / +6.1
==============================  ==================  ==================

The moves overshoot: the step expected each pin within 10 to 18 ps of the
mean and the pins came out 11 to 40 ps early, since 0.5 ps/um overstates
the wire to the new tap. Early SRAM clocks suit both the SRAMs' 50 ps hold
and their read paths, and cost the address and write paths setup, which
global routing's repair met (+10.6 ps). The top registers' skew on the same
estimates fell from 106.5 to 96.6 ps at SS.

Leaf buffers (not kept)
=======================

The same move was tried for the register tree's leaf buffers whose
registers arrive more than 20 ps off the mean at both corners on the same
side, once in the clock tree stage on estimated wires and once in the
global route stage's clock balance on the global route's parasitics, each
tap taking at most two moved leaves. Only one leaf qualified in each
(``clkbuf_leaf_120_clk_regs``, +30.3 ps at SS and +21.1 ps at FF at global
route) and the tree stage's hold buffers went from 1,235 to 1,207, its
setup TNS from -66 to -212 ps. On the flow's own parasitics the leaves
stand within 20 ps of the mean; the spread that the input stage's paths
pay for appears on the routed wires. The step was not kept.

Detailed route
==============

After release-2 had ended, the trial's detailed route ran (12 threads,
2,150 s, 19.6 GB): 0 violations in the router's last pass. The repair
stage's session then extracted it as sign-off extracts and reported, before
its own repair, setup +9.19 ps and hold +1.23 ps over SS and FF, against
+3.20 ps and +1.93 ps at the same point of release-2 (top-route-9's flow),
with 1,283 hold buffers in the netlist against 2,273.

Later stages
============

The repair, leakage, patch and trim stages, sign-off and the project's own
checks then ran on the trial's build: SIGNOFF PASS with 1,399 hold
buffers in the final netlist, recorded as run top-route-10
(``runs/top-route-10.rst``). The flow sets ``SRAM_TAPS = 1`` from that
run on.
