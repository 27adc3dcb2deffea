=========================================
lane-place-1: lane placed at 941 ps
=========================================

.. image:: lane-place-1.png

The lane was placed on its own floorplan (112.32 x 136.08 um, pins on the
north edge, M5 straps every 2.7 um) with timing-driven global placement,
``repair_design`` and detailed placement, at 4 threads. Timing is at SS with
an ideal clock, 28 ps setup uncertainty and 5% derates, with every flip-flop
already swapped for its scan twin.

Report lines of the run (``build/vr_lane/place/summary.txt``):

::

    WNS             -16.8 ps
    TNS             -120.7 ps
    Worst start     u_segment.add_column[0]$_DFF_P_/QN
    Worst end       u_accumulator.scatter_values[160]$_DFF_P_/D
    Utilization     47.9% (7066 of 14753 um2, taps included)
    Cells           49131 (without taps)
    RVT cells       41335 (84.1%)
    LVT cells       7796 (15.9%)

The worst paths all run from the segment's column offset through the
scatter's select decode to the scatter registers. The column offset drives
12 loads at 236 ps of slew, and the decoded select fans out to 47 loads
through one buffer, so wires and fan-out set the delay, as expected of the
shifter. The five worst paths reported all end in the scatter, the total
of all failing endpoints is 121 ps, and the worst is inside the 47 ps
allowed before the clock tree.

The static drop estimate of the placement stage, with 10% input activity,
was 2.32 mV worst against the lane's 1.9 mV share (0.3% of 0.63 V) with the
M5 straps 2.7 um apart, down from 3.9 mV at 5.4 um. This is an estimate and
is left to the sign-off drop check with the workload's activity.

Not run: timing repair, clock tree, hold at FF, routing.

Figures from commit 294ca29.
