=========================================
top-place-3: reset synchronizer placed
=========================================

.. image:: top-place-3.png

With the RTL of top-place-2, the worst path of the top ran from the
``rst_n`` pin on the south edge to the first synchronizer stage, which the
placer had taken to x = 361 um, 34 ps short. The two synchronizer stages are
now placed and fixed at the top of the middle channel, next to the south
pins, and ``test_mode`` is left free in the flow's constraints so that its
net is buffered (sign-off still holds it by case analysis in each mode).
Report lines (``build/itapua_vr/place/summary.txt``):

::

    WNS             -12.4 ps
    TNS             -146.6 ps
    Violations      0 slew, capacitance or fanout (SI pins excluded)
    Cells           53716 (without taps)
    RVT cells       52323 (97.4%)
    LVT cells       1393 (2.6%)

The change is given in the following table.

=========================  ==============  ==============
Figure                     top-place-2     top-place-3
=========================  ==============  ==============
WNS (ps)                   -31.4           -12.4
TNS (ps)                   -2,566          -147
``rst_n`` path slack (ps)  -22.8           +110.1
=========================  ==============  ==============

The one remaining failing group runs from the input stage's beat register
(``u_input.beat_data``) into the loader's highest-order register, 12 cells
with 5 placement buffers, because the beat register sits at x = 136 um, far
from the west pins. The spine holds the top's cells at 50.4% of its free
area.

Hold at FF, with ideal clocks and before any hold repair, was read in an
OpenSTA session of its own on this database: -10.0 ps worst and -239 ps in
all over 37 endpoints, all of them SRAM inputs that need 50 ps of hold. The
result is the same in func and shift. Hold repair comes with the clock tree.

The lanes are timed by the placed lane's abstract (ideal clock, estimated
wires), so the top's figures are estimates until the lane is routed.

Figures from commit 45f6bbb; the run used that commit's RTL and flow.
