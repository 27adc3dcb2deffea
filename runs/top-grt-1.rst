=========================================
top-grt-1: top clock tree and global route
=========================================

.. image:: top-cts-1.png

The top was built from its netlist through clock tree synthesis and global
routing at 8 threads, on the lane's views after its clock tree (clock pin
12 fF, insertion 244 ps at SS in the clock tree path arcs). The top's 32
scan chains run through the lanes with a DLLx1 lockup latch on each side.

The clock tree builder balanced the lanes from their views, and the SRAM
clock pins were joined to the nearest ungated leaves of the register tree
after the build. The project's clock tree report gives the following
figures, with wires estimated from placement.

==========  ============  ==============  ==============  =================
Corner      Root (ps)     Mean from root  Skew of top     Lane registers
                          (ps)            registers (ps)  against the top's
                                                          mean (ps)
==========  ============  ==============  ==============  =================
SS          106           472             87              -8 to +20
TT          74            351             72              -1 to +25
FF          57            283             68              +3 to +28
==========  ============  ==============  ==============  =================

The SRAM clock pins arrive 25 to 53 ps after the mean of the registers at
SS. The top's tree is deep (578 ps at SS in all), because the tree builder
delays the register tree to the lanes' branch, and the spread of 87 ps at
SS is wider than the lane's 22 ps.

A first build of the tree against the placed lane's views (clock pin
1.9 pF, ideal clock) inserted over 100 delay buffers in series on the
register tree; the views are now written from the lane after its tree.
In the same trial the reset bound read -434 ps, because the input delay of
``rst_n`` counted the tree's latency into a bound set with
``-ignore_clock_latency``. In func, ``rst_n`` now has no input delay.

===========================  ==============  ==============
Stage                        Setup at SS     Hold at FF
===========================  ==============  ==============
Placement (ideal clock)      -132.3 ps       not timed
Clock tree, before repair    -161.7 ps       -76.8 ps
Clock tree, after repair     -100.1 ps       +9.0 ps
Global route, before repair  -804.3 ps       -296.6 ps
===========================  ==============  ==============

Repair after the tree inserted 4,686 hold buffers. The worst setup path
after it, from ``u_active_edges.pending`` to ``u_edge_setup.edge_0``, runs
through six hold buffers on a shared end segment, so hold repair was
allowed to cost setup.

Global routing with 0.2 of M6 and M7 held back left 11,390 overflows on M6
after five iterations, between x = 40 and 200 um over the whole height of
the lanes' rows: the SRAM pairs block M1 to M4 over most of the spine there,
and the lanes block M1 to M5, so the western lanes' broadcast and row buses
cross that stretch on M6 alone. With M6 and M7 given in full and M4 and M5
reduced by 0.1, a trial left 1,331 after five iterations, and the run
ended with no overflow after 42 minutes (992,000 um of wire, M7 at 8.8%).
The detours cost setup: -804 ps before repair. The session that ran the
repair stopped without a message during repair_design, and the stage was
started again.

A shorter trial of the same global route (five iterations, 1,331 overflows
left) read -272 ps at SS, and its worst paths show where the time goes:

::

    Startpoint: u_loader.highest_order[2]$_SDFFE_PP0P_
    Endpoint: u_tile_status.entry_flags[2][2]$_DFFE_PP_
                      778.6  778.6   clock network delay (propagated)
         3   13.9  222.6  187.6  966.2 ^ u_loader.highest_order[2]$_SDFFE_PP0P_/QN
                      567.8 1508.8   clock network delay (propagated)
                             -271.9   slack (VIOLATED)

The launching register's clock arrives 211 ps after the capturing one's,
where the tree had estimated them within 87 ps: the clock nets in the
congested stretch take the same detours as the signals. The clock tree was built
with its wires estimated on M5, but the global router was free to put clock
nets on M2 and M3. The same trial with the clock nets held to M5 to M7 read
-150 ps instead of -272 ps, with that path's clocks still 179 ps apart
(725.1 and 546.1 ps), so the layers explain part of the spread and the
branch that clocks ``u_loader`` late explains the rest. The next pass holds
the top's clock nets to M5 to M7, finds the late branch, and relieves the
stretch itself (the SRAM grid's M6 straps at 2.7 um take a quarter of M6
over the macros).

The repair at global route started again from -757 ps with 2,763 failing
endpoints and was still running when this record was written.

Not reached in this record: repair at global route, detailed routing, GDS
and the top's sign-off run. The spine's SRAM stretch is the floorplan's
weak point, and the smaller outline proposed at the RTL freeze narrows it
further.
