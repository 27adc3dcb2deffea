=========================================================================
top-route-8: M2 and M3 blocked in the channels (slew, fourth attempt)
=========================================================================

Sign-off's electrical item on top-route-7 failed with 6 pins over the slew
limit at SS (worst ``scan_cell_113/A`` at 351 ps against 320) and one at TT
and FF (``wire15032/A``, 322 ps). Three attempts at repair had left the
count about the same (``signoff/pending``). This run looked for the cause
in the layout and tried one fix at it, from the global route on. It was
run at commit fba405f on the database of top-route-7 up to its clock tree,
with the flow's thread counts and at a lower priority beside another
``make signoff``.

Cause
=====

Five of the six pins at SS lie on nets that climb the middle channel
between lanes 1 and 2, from the south edge to the spine (about 121 um):
the scan inputs, ``scan_en``, ``test_mode``, the chains' last segments to
the scan outputs, and repair buffers' nets. The other two were made by
leakage recovery (see below). The channel has rows only at its foot
(four rows of 6.264 um, at y = 2.16 to 3.24 um), and those hold the clock
root and 25 repair buffers of BUFx12 to BUFx16f, so no buffer can stand
along such a net. The global route had put 90 of the channel's 93 signal
nets on M3 (guides of the routed database):

::

    scan_in[8] guides: M3 123 M2 0 M1 0
    net15032 guides: M1 0 M2 63 M3 121
    test_mode guides: M3 124 M2 0 M1 0

M3 has 36 ohm/um, M5 19 and M7 12.5 (the platform's RC). On sign-off's
parasitics the channel's nets sat between about 250 and 351 ps at SS, and
which of them crossed 320 ps changed from route to route: the repair
stage's own extraction found 8 over the limit before its repair and 4
after its new route, on different pins.

Leakage recovery moved two ``OR4x1`` cells from LVT to RVT
(``_064749_``, ``_064658_``) whose loads lie 70 um away in the spine, and
took their load pins to 329 and 324 ps at SS. The recovery checked setup
and hold only.

Fix tried
=========

Ahead of the global route, M2 and M3 were blocked in every channel above
its rows, reaching 3 um into the lanes on either side (a level hook,
``flow/itapua_vr/grt.tcl``). With the channel alone blocked, the router
still ran three scan inputs on M3 over the lanes' edges, whose gcells keep
some capacity; with the overlap, every channel net took M5. The pictures
show the middle channel of top-route-7 (left file,
``top-route-8-channel-before.png``) and of this run
(``top-route-8-channel-after.png``), M1 to M5: green M3 in the channel
before, orange M5 after.

.. image:: top-route-8-channel-before.png
   :width: 150

.. image:: top-route-8-channel-after.png
   :width: 150

Leakage recovery now also undoes a move that takes a pin over the slew
limit, or further over it where it already was. On top-route-7's repaired
database it kept exactly the two ``OR4x1`` cells in LVT and made the other
906 moves as before (select step 691 s against 487 s).

Result
======

Sign-off, ``--only electrical,timing`` (``build/signoff/top8``):

==========================  ====================  ====================
Figure                      top-route-7b          top-route-8
==========================  ====================  ====================
Slew pins at SS             6 (worst 351 ps)      6 (worst 340 ps)
Slew pins at TT and FF      1 (322 ps)            0
Setup at SS (func)          +7.4 ps               -15.4 ps
Hold at FF                  +8.0 ps               +4.0 ps
Clock pin slew              47.3 ps               48.2 ps
==========================  ====================  ====================

::

    fail slew/func/SS: 6 pins over; worst scan_cell_112/Y 0.34 ns (at most 0.32), scan_cell_147/Y 0.3302 ns (at most 0.32)
    fail setup/func/SS: -0.015423 ns (at least 0), s_axis_tvalid to u_input.beat_data[4]$_DFFE_PP_/D; 4 of 22154 endpoints miss, by 0.0175 ns in all

On M5 the far ends of the channel nets improved (``scan_cell_113/A`` fell
below the limit, and the port-driven pins left over it, such as
``scan_cell_71/A``, are within 4 ps of it), but the drivers now saw more of the wire's capacitance
behind less resistance, and two ``BUFx2`` cells that drive scan outputs
down the channel went over the limit at their own outputs (340 and
330 ps). Every pin that still fails is driven by a ``BUFx2``: the SDC's
driving cell at a scan input port, or a scan port buffer placed in the
spine. Setup at SS failed on the input port ``s_axis_tvalid`` on the west
edge, away from the channels: its path to ``u_input.beat_data[4]`` came out
38 ps slower after the repair of this run's global route, and its capture
clock 15 ps later.

The fix is not kept, because it missed the slew target and lost setup.
The leakage recovery check is kept. What remains is structural: the scan
ports need strong buffers at the channel's foot, which needs more rows
there, or scan port buffers sized for the channel's wire. That is a
floorplan and scan stage change, and the next attempt.

Not run
=======

DRC, LVS, routing, power and the other sign-off groups were not run on
this database, nor the project's own checks, since the run was not kept.
