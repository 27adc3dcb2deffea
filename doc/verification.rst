=====================================
itapua-vr verification
=====================================

1 Method
========

The reference model (``model/itapua_vr_model.py``) is written from the
specification and computes every output beat of a tile bit for bit. Its
generator (``model/gen_cases.py``) writes the test cases into ``tests/cases``.
The self-checking testbench (``tb/itapua_vr_tb.sv``) drives each case's input
beats into the design, collects the output beats and compares them with the
model's.

2 Case files
============

Each case NAME has two files, read with ``$readmemh``. One word is one line
of hexadecimal digits.

The input file ``NAME.in.hex`` holds one 136-bit word (34 digits) per input
beat.

=========  =============================================================
Bits       Field
=========  =============================================================
[127:0]    ``s_axis_tdata``
[129:128]  ``s_axis_tuser``
[130]      ``s_axis_tlast``
[134:131]  0
[135]      1 marks the end of the file's beats, the rest of the word is 0
=========  =============================================================

The expected file ``NAME.out.hex`` holds one 152-bit word (38 digits) per
output beat, tile by tile, each tile ending with its status beat.

=========  =============================================================
Bits       Field
=========  =============================================================
[127:0]    ``m_axis_tdata``
[143:128]  ``m_axis_tuser``
[144]      ``m_axis_tlast``
[150:145]  0
[151]      1 marks the end of the file's beats, the rest of the word is 0
=========  =============================================================

Within a tile the model lists rows by path order, then row, then half. The
bench compares each tile's beats as a set, and checks the ordering rules of
section 3.6 of the specification separately. In a status beat the bench
compares bits [79:0] exactly, except bits [79:64] of a tile with flag 8 set,
and does not compare bits [111:80], which are timing-dependent.

The generator leaves out any tile in which an active edge overflow would
occur after the tile is fully covered, since flag 5 of such a tile depends on
when the stop arrives.

The info file ``NAME.info`` holds one line per tile with the model's counts,
for example ``tile 7 crossings 3136 edges 392 pixel_beats 64 set other
edge_limit 104``. The bench stops on a line that does not parse, or whose
counts disagree with the expected file. The fields are given in the following
table.

===============  =============================================================
Field            Meaning
===============  =============================================================
``crossings``    Row crossings of the tile, for the crossing rate
``edges``        ``edge_broadcasts`` of the model, which has no stop
``pixel_beats``  Pixel beats of the tile
``set``          Workload set (``crossings``, ``pixels``, ``twoedge``), timed
                 pair (``opaque_pair``, ``clear_pair``, section 3.5) or
                 ``other``
``edge_limit``   Highest ``edge_broadcasts`` accepted, section 3.1
===============  =============================================================

3 Checks beyond the beat comparison
===================================

3.1 Full-coverage stop
----------------------

A missing stop changes no output beat, so the bench requires the status beat
of every tile to report at most ``edge_limit`` edges. For a tile without
flag 8 the limit equals the model's total. For a covered tile the generator
finds the path-band that hides the last pixel by cutting the tile after each
path-band in turn and running the cut tile through the model. The limit is
the number of edges broadcast up to and including that path-band plus a
margin of 96, but never more than the total.

The margin counts the edges that can still be broadcast, at most one a
cycle, after the covering path-band end. Its parts are given in the following
table.

=============================================================  =====
Part                                                           Edges
=============================================================  =====
Lane input FIFO (16 entries), X1 to X6 and S                   23
Next path-band, crossed into the other accumulator bank        24
Resolve of the covering row, R0 to the write of group 3        11
Stop bound, section 3.5 of the specification                   8
Edge setup pipeline and broadcast register                     13
Sum                                                            79
=============================================================  =====

The margin is rounded up to four path-bands of 24 edges. Tiles 7 to 9 of the
``fullstop`` case follow the covering path with 288 to 384 edges, and the RTL
broadcasts 48 to 53 edges past the covering path-band end in them.

3.2 Port release after reset
----------------------------

Section 6 of the specification keeps both stream ports closed through the
four clock edges after ``rst_n`` rises. After every rise, including the
power-on reset, the bench requires ``s_axis_tready`` and ``m_axis_tvalid`` to
be low after edges 2 to 4. After edge 1 a port may still hold the value it
had when ``rst_n`` rose, because a pulse seen by one edge only reaches the
port registers at edge 2, but it must not rise.

The ``reset_min`` run ends with five pulses of one or two cycles of ``rst_n``
low, at random points in the cycle, each followed by an 8-cycle reset and a
case. A pulse is applied only while the design is idle or within the first
five cycles of a tile's input, before the tile's last beat. With a row in
flight a short pulse can leave a lane and the collector out of step, which
the specification allows, and an RTL assertion in the collector then fails.

3.3 Directed cases for the resolver, loader and reset
-----------------------------------------------------

Cases that aim at single bits of the resolver and the loader are given in
the following table.

=============  ==============  ===============================================
Case           Runs            Content
=============  ==============  ===============================================
``rules``      stalls,         Rows that sum a full pixel and a strip of 1 to
               reset_mid,      128 units of height, so every power of two
               reset_min       from 256 to 32,768 appears once per row over
                               eight paths, with both signs, under even-odd
                               and nonzero. A third tile has strips of k/8
                               of a row.
``paths``      errors          Six tiles alternating between the banks: two
                               with all 256 orders (512 edges), two with even
                               orders only and two with odd orders only
                               (flag 2). A valid bit that outlives its tile
                               brings back a row of an earlier tile.
``widths``     basic,          Tile 4 has, in each band, two rows with twelve
               reset_min       crossings each, 13 to 23 columns wide,
                               alternately entering from x < 0 and starting
                               inside the tile, in both directions.
``fullstop``   fullstop,       Tiles 7 to 9 are covered tiles followed by
               reset_min       dense paths of 24 edges a band, for the check
                               of section 3.1.
``interlock``  basic           Timed pairs of path-bands on one row, for the
                               check of section 3.5.
=============  ==============  ===============================================

The ``reset_mid`` run also resets the design while the ``workload`` case has
every lane's front end stalled behind a full command queue, with
``m_axis_tready`` held low, and then runs ``rules``. A crossing left in a lane
pipeline by the reset would add to the first row of every lane.

3.4 Coverage flag of an earlier tile
------------------------------------

The fetch stops only on lane flags that carry the number of the running
tile (section 3.5 of the specification). A flag read with a wrong number
stops a later tile, which then loses its rows. The ``backlog`` run sends the
``backlog`` case after the power-on reset with the blender always ready, so
its tiles are numbered 0 to 2. They are given in the following table.

====  ===================================================  ================
Tile  Content                                              Number against 0
====  ===================================================  ================
0     An opaque full-tile path, then a path of 96 edges,   Equal
      each one row high and crossing all 32 columns
1     One rectangle over rows 2 to 5                       Bit 0 differs
2     A triangle and an even-odd rectangle                 Bit 1 differs
====  ===================================================  ================

Each crossing of the second path of tile 0 takes a lane 8 cycles, so the
lanes are still working through it when the fetch of tile 0 has stopped and
tiles 1 and 2 have started. Every lane flags tile 0 as full for more than 30
cycles after tile 2 starts. A copy of the lane with bit 0 or bit 1 of
``full_tile`` inverted fails the run, with the rows of tile 1 or tile 2
missing.

3.5 Same-row interlock
----------------------

The same-row interlock of the lane pipeline (section 3 of that document)
changes no output value, because the bank rule already keeps a second
path-band of the row away from the first one's visibility writes. The bench
therefore checks its timing. Each tile of the ``interlock`` case holds two
paths on one row of one lane and nothing else. The first path, order 0,
covers pixels 2 to 9 and also has four crossings over the whole row, which
cancel in pairs. They hold the lane's front end for 32 cycles, so the band
end of the second path, order 1, already waits in stage S for its bank when
the first path-band gives it back. Each pair is sent once behind an opaque
first path (set ``opaque_pair``) and once behind a clear one (set
``clear_pair``), on rows 5, 10, 23 and 24.

With group 0 of the first path-band in R0 in cycle t, the stage table of the
lane pipeline gives the cycles in the following table.

================================================  ===========  ===========
Event                                             Clear        Opaque
================================================  ===========  ===========
First path-band's group 3 in R0, bank given back  t + 3        t + 3
Second band end leaves S                          t + 4        t + 4
Second band end at the head of the queue          t + 9        t + 9
Last cycle of the row in the one-hot (R0 to R7)   none         t + 10
Second band end popped                            t + 9        t + 11
Second path-band's group 0 in R0                  t + 10       t + 12
================================================  ===========  ===========

Both rows then take the same path to the blender, which is always ready, so
half 0 of the second row leaves exactly 10 (clear) or 12 (opaque) cycles
after half 0 of the first. The ``basic`` run sends the case after its other
cases, one tile at a time, each once the previous tile's status beat has
arrived, so that no other traffic moves either row. The bench fails a pair
with any other gap, a tile of either set without exactly these two rows,
and a timed tile in a run with input gaps or output stalls. A copy of the
lane whose one-hot ends at R2 gives 10 cycles for the opaque pairs, and a
copy that interlocks behind every path-band gives 12 for the clear pairs.
Both fail the run.

3.6 RTL assertions
------------------

The RTL holds the assertions given in the following table. A failed
assertion fails a bench run, the four-state check of section 4.1 and a
gate-level run, in which the other level is simulated as RTL.

==================  =========================================================
Module              Assertion
==================  =========================================================
``vr_lane_fifo``    No push into a full input FIFO, no pop from an empty one
``vr_visibility``   ``full`` is set one cycle after the visibility write that
                    hides the last pixel
``vr_full_stop``    No edge read at the macro pins 8 or more cycles after the
                    visibility write that covered the tile
``vr_collector``    The grant after half 0 of a row is half 1 of the same lane
==================  =========================================================

The bench holds the assertions off until the power-on reset ends
(``$assertoff`` until the first rise of ``rst_n``), and later resets leave
them on. From a random start state, as in gate-level runs, every reset
register can hold any value until the reset sequence of the specification
has reached it, which takes up to five edges in a lane. With the assertions
on from the first edge, 241 of 300 random starts of the ``reset_min`` run
failed one, each time at edges 1 to 5 and before the module had seen its
reset, and none failed after it (Verilator, 300 seeds, and the 11 runs from
30 seeds). None of the four is a fault of the design, and each was seen to
fail on a planted fault once reset had acted.

3.7 Workload rates
------------------

The ``workload`` run sends the ``workload`` case once after the power-on
reset, with no gap in the input and the blender always ready. Its tiles
form three sets (``set`` in the info file), and the tiles of each set follow
one another. The run prints the figures given in the following table as
``FIGURE`` lines.

============================  ================================================
Figure                        Computation
============================  ================================================
``crossings_per_cycle``       Model crossings of the ``crossings`` tiles after
                              the first, over the cycles from the first
                              tile's status beat to the last tile's
``pixels_per_cycle``          16 pixels for each beat received in the
                              ``pixels`` tiles after the first, over the
                              cycles from the first tile's status beat to the
                              last tile's
``cycles_per_tile_two_edge``  Mean cycles from the status beat before each
                              ``twoedge`` tile to its own
============================  ================================================

Every cycle in the window counts, including path-band end commands, fetch
turnarounds, end tokens, status beats and any idle cycle between tiles, so
the first two are sustained rates. The run fails when the tiles of a set
are not consecutive, or when the input has gaps or the blender is not
always ready. Sign-off's goals judge the two rates against their targets in
section 4 of the specification, so a rate below its target fails sign-off,
while the run still gives its activity to the power check.

4 Checks beyond sign-off
========================

4.1 Four-state simulation
-------------------------

``make check-xprop`` simulates the RTL in Icarus Verilog with every register
and memory unknown at the start. ``rst_n`` is held low for the minimum length
of 8 cycles given in section 6 of the specification and then released, the
inputs are held idle for 32 cycles, and the ``basic`` case is sent with the
blender ready two cycles in three. From the rise of ``rst_n`` to the end of
the run, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser``, ``scan_out`` and the control outputs of the eight lanes must
be 0 or 1 in every cycle, ``m_axis_tdata`` must be known while
``m_axis_tvalid`` is high, and every tile must leave. The lane is then
simulated alone with the same reset and is sent the broadcast commands that
lane 0 received, including the unknown bits of unused fields. ``bc_credit``,
``out_valid``, ``out_end``, ``full``, ``full_tile`` and ``scan_out`` must be
known in every cycle, and ``out_tag`` and ``out_data`` while ``out_valid`` is
high. A failed RTL assertion also fails the check. The kit's clock gate is
replaced by a four-state model, because Icarus does not accept the kit's
Verilog for it. ``make check-xprop-broken`` removes the reset of
``m_axis_tlast`` in a copy of the top and that of the lane's output credit
counter in a copy of the lane, and both runs must fail.

The check covers the functional mode with one case and one reset at power-on.
Icarus takes the false branch of an ``if`` on an unknown condition, which can
hide an unknown value behind a branch.

4.2 Vt mix and leakage
----------------------

``make DESIGN=LEVEL check-vt`` reads a level's database (``VT_STAGE=final``
by default, ``route`` before leakage recovery) with the kit's TT Liberty
views at 0.7 V and 25 C, and for the top also the SRAM views and the lane's
typical view. Standard cells are counted by their suffix (``_R``, ``_L``,
``_SL``), and taps, fillers and decaps are left out. The check fails when
SLVT is above 35% or RVT below 30% of the counted cells, when a cell has no
suffix or view, or when the leakage of cells and macros does not add up to
the design's total. The figures are the cells' Liberty leakage with default
state probabilities, because leakage needs no activity. Macros are reported
separately. The lane's typical view carries no leakage, and the SRAM figures
rest on typical-only views and are estimates. ``make DESIGN=LEVEL
check-vt-broken`` swaps 40% of a copy's cells to SLVT, and the copy must fail.

4.3 Static drop over both levels
--------------------------------

``make check-drop`` reads the sign-off reports of the top and the lane, takes
the worst drop of VDD and of VSS from each level's IR check, and adds the two
levels for each rail. It fails when a sum is above 2% of the supply, or when
a report, the IR check or a rail's figure is missing or could not be
measured. The shares of 1.7% and 0.3% add up to exactly 2%, so a sum above
2% means that one level has missed its share by more than the other level's
margin. Worst points are added even where they lie apart, so the sum is
pessimistic. ``make check-drop-broken`` writes made-up reports, and the
good pair must pass while the pairs with too high a drop, a missing rail and
an unmeasured rail must fail.

4.4 Scan shift at gate level
----------------------------

The scan chains of each level are checked by a shift simulation of the gate
netlist (``checks/scan/scan_sim.sh``, run by ``make check-scan-lane`` and
``make check-scan-top``). Verilator simulates the netlist with ``scan_en``,
``test_mode`` and ``rst_n`` held at 1 on a 4 ns clock, with cell models built
by Yosys from the kit's typical Liberty views. Each ``scan_in`` carries its
own pattern, a 16-bit marker with the chain index followed by pseudo-random
bits, for 256 cycles more than the longest chain. A chain passes when its
``scan_out`` returns the pattern after exactly as many clocks as the chain
has flip-flops, inverted when that number is odd, because the SDFH flip-flop
has only an inverting output. Lockup latches add no cycle. The lengths are
read from the chain file that the stitching step writes (at the top, the
clock tree stage's copy, which records the order after the chains are
reordered by clock arrival), and a top chain adds the lane chain that it
runs through. ``make check-scan-broken`` cuts
lane chain 0, shortens chain 1 and lengthens chain 2 by two flip-flops in a
copy of the netlist, and passes only when the check fails on exactly those
chains. The simulation is two-state and without delays, so shift timing is
left to the sign-off's shift mode, and capture is not exercised.

4.5 Flat timing across the hierarchy
------------------------------------

Sign-off times the top with each lane as its Liberty view, so it judges
neither the paths inside a lane nor the clock skew between lane and top
registers. ``make flat-timing`` reads the final netlists of the top and lane
sign-off runs and links the top with its eight lane instances as netlists.
It reads the top's SPEF once and the lane's SPEF once for each instance
(``read_spef -path u_laneN``). OpenSTA then times the whole design with the
top's constraints at SS and FF, in func and shift, one session each. For each
run the summary gives the worst setup and hold slack of the paths between
pins (registers, SRAMs, lane boundaries), of the paths through a lane input
(top to lane) or a lane output (lane to top), and of any path, ports
included; the violating endpoints of each; the five worst crossing paths;
and the five worst paths of any kind. The check passes when no run has a
negative slack between pins and every lane driver with a net has
parasitics. Paths from or to the top's ports are reported and not judged:
the SDC refers the port budgets to the register whose clock arrival lies
nearest the mean (sign-off's ``at_mean_arrival``), and in the flat netlist
that register is chosen among the lanes' registers too. On run top-route-6
it was a lane 6 register at 497 ps at SS, about 125 ps after the top's
mean, which put 58 endpoints behind ``m_axis_tready`` at -12.4 ps against
a budget that the top is neither signed off nor integrated with; sign-off
times those paths on the top with its own reference. The judged paths are
each endpoint's worst path within 100 ps of failing whose start and end are
pins. With none within 100 ps, the worst register-to-register path stands
for them, and the check stops if that one is under 100 ps. A missing file, a SPEF of another design, a link without exactly
eight lanes, a register without a clock edge or a crash stops it with exit
status 2. The kit's clock gate passes no rising edge in OpenSTA while its SE
pin is held at 1, so SE is set to don't-care before the constraints are read,
because the registers behind every clock gate would otherwise go untimed in
shift. ``make flat-timing-broken`` removes the lane SPEF
from one copy and cuts it to 1000 nets in another, and both must fail.

4.6 Clock tree report
---------------------

``make DESIGN=LEVEL clock-report`` reads the level's clock-tree database
with the func constraints and the clock propagated. Each session loads one
corner's Liberty (SS, FF, TT), and wires are estimated from placement unless
a SPEF is given. The report gives the rising-edge arrival at the register
clock pins, midway between early and late, from the tree's first cell: the
minimum, maximum and mean insertion delay and the skew. Clock gates are not
counted as sinks. For the top it also lists each SRAM and lane clock pin,
adds the lane's mean insertion at the same corner from the lane's report, and
gives the effective arrival at the lane registers against the mean arrival at
the top's own registers. The report stops on a missing input or lane row, or
when register clock pins hang on the ``clk`` port net (no tree).
``make DESIGN=LEVEL clock-report-broken`` runs it on the placed database,
which must be refused.

4.7 Floorplan and scan targets
------------------------------

``make DESIGN=LEVEL check-floorplan CHECK_DB=...`` holds a level's database
to the floorplan and scan targets of specification section 9. The stage is
read from the database (floorplan, placed, routed or final), and each check
that does not apply to the stage is printed as not applicable. The checks
are: pin sides and layers, supply layers, the routing layers set for the
flow, scan flip-flops and clock gates, open supply pins, every SI driven,
the chain file against the database (4 chains in the lane, 32 at the top,
each traced from its ``scan_in`` to its ``scan_out`` in the listed order,
through a DLLx1 lockup latch on each side of the lane at the top; a
database after the clock tree is read against the tree stage's chain file
where one exists), the
lane's utilization (projected with the 15% growth before routing, measured
after it, with taps and fillers left out, 56% plus or minus 3 points), the
channels between lanes, macro orientation with the north row mirrored and
the SRAM pairs back to back, no wire above the level's top routing layer or
below M2, and no wire below M5 in the keep-out. A damaged copy (a pin on the
wrong edge, a cut, swapped or tied chain, a bypassed lockup latch, added
area, a turned SRAM, a moved lane, wires above the top layer, on M1 and in
the keep-out) must fail, and does on every run of the target.
