=========================================
top-place-1: first placement of the top
=========================================

.. image:: top-place-1.png

The top was placed on its designed floorplan (484.704 x 324.000 um, eight
lanes as the placed lane's abstract, eight SRAMs in the spine, the keep-out
against the spine's north edge) with timing-driven global placement,
``repair_design`` and detailed placement at a density of 0.72. Timing is at
SS with an ideal clock, 5% derates, 28 ps setup uncertainty, 10% derate on
the SRAMs and placement parasitics. The lanes are timed by their abstract
Liberty, so every figure here is an estimate.

Report lines (``build/itapua_vr/place/summary.txt``):

::

    WNS             -479.5 ps
    TNS             -630848.7 ps
    Cells           56822 (without taps)
    RVT cells       54381 (95.7%)
    LVT cells       2441 (4.3%)

The failing endpoints, grouped by the units where their paths start and end,
are given in the following table.

==================================  =========  ==========
Paths                               Endpoints  Worst (ps)
==================================  =========  ==========
collector to output buffer          1,061      -470
collector to collector              48         -388
collector to lane port registers    6          -297
bank control to loader              512        -351
path fetch to path fetch            82         -192
path fetch to tile store            4          -187
bank control to tile store          13         -166
bank control to path fetch          10         -164
``m_axis_tready`` to output buffer  13         -145
``m_axis_tready`` to output stage   79         -114
input stage to loader               17         -119
broadcast to edge setup             106        -105
active-edge unit to edge setup      4          -74
edge setup to edge setup            45         -64
==================================  =========  ==========

The worst path runs from a lane's slot read pointer in the collector through
the round-robin grant, a fan-out tree of the grant, the 16-way beat mux and
the tag mux into the output buffer's write data register: 26 cells and
1,360 ps. The bank swap clears or selects the 512 path valid bits in one
cycle, and the blender's ready reaches the buffer's read request through
several levels after its 375 ps input budget. These are causes in the RTL,
not in the floorplan, so the next step is to pipeline the collector's
arbitration and mux, to register the swap's clear, and to give
``m_axis_tready`` a single register load.

The placement's static drop estimate with 10% input activity was 14.7 mV
worst on VDD against the top's 10.7 mV share (1.7% of 0.63 V). It is an
estimate of the placement stage and is left to the sign-off drop check.

Not run: timing repair, clock tree, hold at FF, routing.
