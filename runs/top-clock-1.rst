=========================================
top-clock-1: the top's clock tree against its global route
=========================================

.. image:: top-clock-1.png

The trial top placed, cells in blue (place stage).

A trial top built against the lane's views after its clock tree (the
configuration that CI uses for the top's early stages), with the flow of
commit 31e6770 through the clock tree at 8 threads. Its clock branches were
reported with checks/timing/clock_branches.tcl on the tree's estimated wires
and after the flow's global route (checks/timing/clock_branches_grt.tcl, the
settings of grt.tcl, 45 min). The same trial databases served the RTL proof
below. Each line gives a clock gate's registers or a lane's registers (the
arrival at its clk pin plus the lane's own insertion delay) against the
mean arrival at the top's ungated registers.

The tree as built
=================

After the clock tree stage's repair, on estimated wires:

- the top's ungated registers arrive at 626.8 ps at SS on average (330.3 ps
  at FF), between 346 and 721 ps;
- the tree builder puts the twelve clock gates on the macro tree beside the
  eight lanes and balances them, and the register tree, with 34 delay
  buffers: a top register sits behind 16 buffers;
- the clk port's 141 um wire to the spine, driven by the SDC's BUFx2,
  arrives at 112 ps with a slew of 226 ps; the lanes' clk pins hang three to
  a BUFx8 leaf over 74 to 147 um, with slews of 116 to 155 ps;
- the leaf that the SRAM clock pins were joined to after the tree gave its
  registers 287 ps of slew (213 ps at the SRAM's rclk); 178 clock pins were
  over 60 ps.

Tree options tried on the same placement: ``-macro_clustering_size 1``
stopped the tree builder (signal 11); ``-macro_clustering_max_diameter 60``
built the same tree; ``-macro_clustering_size 2`` brought the clock gates
within 17 ps of the mean on estimates but raised the mean by 19 ps, and was
not taken.

Changes to the tree (commit 22c6e41): each SRAM clock pin gets a buffer of
its own, of its nearest leaf buffer's size and fed from that buffer's
input, and leaf buffers whose clock pins (lanes' clk included) exceed 60 ps
at SS on the estimates grow a size, twice at most. On the same placement,
clock pins over 60 ps fell from 178 to 22, the worst from 287 to 189 ps.

At global route
===============

==============================  ==================  ==================
Global route, before repair     Flow of 31e6770     With the tree
                                                    changes (22c6e41)
==============================  ==================  ==================
Setup at SS, hold at FF         -740.9, -426.7 ps   -609.3, -227.1 ps
Clock gates' registers, SS      -86.2 to +55.0 ps   -99.5 to +104.1 ps
Lanes' registers, SS            -88.9 to +18.3 ps   -95.4 to -19.2 ps
Ungated registers, SS           341 to 1,088 ps     338 to 785 ps
Clock pin slew, worst           1,278 ps            175 ps
Clock pins over 100 ps          137                 49
==============================  ==================  ==================

Where the tree had balanced the clock gates within 41 ps of the mean on
estimates, the global route's wires put them up to 100 ps off either way:
``u_active_edges`` late (+49 and +104 ps), the collector's and output
stage's gates early. The worst slew, 1,278 ps, is a leaf of 17 registers
spread over 130 um across the SRAM stretch (``clknet_leaf_34_clk_regs``).
The global route took 45 min, most of it in 43 to 50 extra iterations that
remove overflow; it ends with none, at 15.5% of the resources.

Hence the clock balance step after global routing (CLOCK_BALANCE,
flow/scripts/clock_balance.tcl, commits 22c6e41 to 5af1635): clock gates
more than 30 ps off move to the tap within 60 um that brings them closest
at both corners, freed delay buffers go, and early lanes get up to four
buffers ahead of clk. Its first two trials stopped (a freed net chosen as
a later gate's tap; insert_buffer's EST-0104 on the global route's
parasitics); both causes are fixed. On the tree's estimated wires the step
runs through, moves three gates and puts eight buffers ahead of six lanes
(lanes from -56 to -25 ps at SS to -44 to -8 ps).

On the top itself, against the routed lane's views (the global route stage
of run top-route-3, flow of commit 5af1635), the step moved ten clock gates,
removed 14 freed delay buffers and put 28 buffers ahead of the eight lanes;
on the global route's parasitics, setup before repair went from -707.1 to
-437.7 ps at SS and hold from -298.3 to -169.8 ps at FF. The repair after
it then stopped at once with EST-0104 (inconsistent parasitics state): the
step's database edits leave the estimator's record of changed nets in a
state that the next repair refuses, and estimating again on the global
route alone does not clear it. Reproduced on the lane (a clock buffer
bypassed and a new one added during an incremental global route, then
repair_design: EST-0104 with or without removing the old buffer), it
cleared with an estimate on placement ahead of the estimate on the global
route (repair_design ran through in both cases); grt.tcl does so since
commit f4454bc.

RTL proof of the stitched top
=============================

``signoff run --only rtl`` and ``--only equiv`` on scratch configurations
that name the trial databases:

========================================  ==================================
Database                                  Result
========================================  ==================================
globally placed, before the scan stitch   rtl PASS, 7 of 7 items
the same, scan stitch applied             rtl FAIL: 256 u_loader.valid_resolve
                                          registers, 32 lane scan_in pins;
                                          u_edge_setup.product_sum_2[6:0]
                                          and one more RTL register without
                                          a partner
stitched, lanes' scan_in held at 0        rtl PASS, 7 of 7; equiv PASS, 6 of
                                          6
========================================  ==================================

The stitch drives each lane's scan_in pins from a lockup latch where the RTL
ties them to 0; with scan_en held at 0, those pins are its only change to
the functional netlist. With them held at 0 in both designs the proof
passes, so the misses came through the black-boxed lanes' differing inputs
(how the proof models a black box's outputs was not read). The lane reads scan_in only with scan_en at 1, which the lane's own proof
(scan_en held at 0) covers, so the top's configuration now holds
``u_lane*/scan_in*`` at 0 in its [[inserted]] entry (commit 31e6770).
