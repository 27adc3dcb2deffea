=====================================
itapua-vr visibility resolver
=====================================

1 Overview
==========

itapua-vr resolves the visible coverage of vector paths in one 32 x 32 pixel
screen tile at a time. It sits between the tile binner and the blender of the
vector-graphics GPU. The binner sends each tile's configuration, path and edge
records on a 128-bit AXI4-Stream. The block returns 8-bit visible coverage,
sixteen pixels a beat, on a second 128-bit AXI4-Stream.

Paths are resolved front to back. The coverage of each path is computed
analytically from signed area and cover, passed through the path's fill rule,
and clipped against what earlier opaque paths left visible. A tile stops
fetching paths as soon as every pixel is hidden.

The block is built on ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) in two
levels. The top level, ``itapua_vr``, holds the stream interfaces, the eight
SRAM macros, the tile loader, the path fetch, the active-edge unit, the
broadcast and the output collector. Eight copies of the hardened partition
``vr_lane`` (``u_lane0`` to ``u_lane7``) each resolve one row of the current
eight-row band.

The main figures are given in the following table.

============================  ======================================
Item                          Value
============================  ======================================
Clock                         ``clk``, 941 ps (func), 4.0 ns (shift)
Tile                          32 x 32 pixels, 4 bands of 8 rows
Input                         128-bit AXI4-Stream, one beat a cycle
Output                        128-bit AXI4-Stream, 16 pixels a beat
Tile capacity                 512 edges, 256 paths
Active edges                  24 per band
Crossing rate                 8 row crossings a cycle (section 4)
Output rate                   16 pixels a cycle (section 4)
Position precision            1/256 pixel
Area precision                1/65,536 pixel
Coverage                      8 bits
============================  ======================================

2 Data formats
==============

2.1 Units
---------

All positions are relative to the tile's top-left corner. x grows to the
right and y grows downward. Pixel (c, r) covers x in [c, c + 1) and y in
[r, r + 1). Positions are fixed point with 8 fractional bits, so one unit is
1/256 pixel. Every interval in y is half-open: an edge covers [ys, ye), row r
covers [256 r, 256 r + 256) and band b covers [2048 b, 2048 b + 2048) in
position units.

The notation below is used throughout. ``floor`` rounds toward negative
infinity, and ``>>>`` is an arithmetic right shift, which is the same floor
division by a power of two.

2.2 Input stream records
------------------------

Every input beat carries one record, identified by ``s_axis_tuser[1:0]``.

=========  ===================  ==========================================
tuser      Record               Content
=========  ===================  ==========================================
0          Configuration        Tile tag, first beat of every tile
1          Path                 One path, followed by its edge beats
2          Edge pair            Two 64-bit edges of the current path
3          Reserved             Dropped, sets status bit 0
=========  ===================  ==========================================

``s_axis_tlast`` marks the last beat of a tile. It may be set on a beat of any
kind, and the beat itself is processed as usual first.

The configuration record holds these fields. All other bits are reserved and
ignored.

=========  ============  =================================================
Bits       Field         Meaning
=========  ============  =================================================
[31:0]     tile_tag      Returned in the tile's status beat
=========  ============  =================================================

The path record holds these fields. All other bits are reserved and ignored.

=========  ============  =================================================
Bits       Field         Meaning
=========  ============  =================================================
[7:0]      order         Front-to-back position, 0 is the front
[8]        fill          Fill rule, 0 nonzero, 1 even-odd
[9]        opaque        1: the path hides what lies behind it
[19:10]    edge_count    Number of edges that follow, 0 to 1023
=========  ============  =================================================

An edge pair beat holds edge k in bits [63:0] and edge k + 1 in bits
[127:64]. When the path's edge count is odd, the upper half of its last beat
is ignored. Edges of one path are sorted by ys, smallest first.

Each edge holds these fields.

=========  ============  =================================================
Bits       Field         Meaning
=========  ============  =================================================
[15:0]     x0            x at y = ys, signed, 8 fractional bits
[29:16]    ys            Start y, unsigned, 8 fractional bits
[43:30]    ye            End y, unsigned, 8 fractional bits
[62:44]    slope         dx/dy, signed, 12 fractional bits
[63]       winding       0 adds +1 to the winding number, 1 adds -1
=========  ============  =================================================

The slope covers [-64, 64). The binner splits or clamps edges that are
flatter. An edge adds its winding to every point to its right, so a path
drawn clockwise in screen coordinates (y down) with winding 0 on its
upward edges and 1 on its downward edges covers its interior with +1.

2.3 Output stream beats
-----------------------

Each visible row leaves as two beats, half 0 (pixels 0 to 15) and then half 1
(pixels 16 to 31). Pixel 16 h + i of a row is in ``m_axis_tdata[8 i + 7 : 8 i]``
of half h. After the last row of a tile, one status beat is sent with
``m_axis_tlast`` set.

``m_axis_tuser`` is given in the following table.

=========  ============  ========================================================
Bits       Field         Meaning
=========  ============  ========================================================
[7:0]      order         Path order of the row, 0 in a status beat
[12:8]     row           Row 0 to 31 of the tile, 0 in a status beat
[13]       half          0 for pixels 0 to 15, 1 for 16 to 31, 0 in a status beat
[14]       status        1 in the status beat, which also has tlast
[15]       reserved      0
=========  ============  ========================================================

The status beat's data is given in the following table.

=========  ==================  ===========================================
Bits       Field               Meaning
=========  ==================  ===========================================
[8:0]      flags               Status flags of section 2.4
[31:9]     reserved            0
[63:32]    tile_tag            From the configuration record, else 0
[79:64]    edge_broadcasts     Edges broadcast to the lanes, saturating
[95:80]    broadcast_cycles    Cycles from the first to the last edge
                               broadcast of each path-band, inclusive,
                               summed over the tile, saturating
[111:96]   tile_cycles         Cycles from the tile's start command to
                               its status beat write, saturating
[127:112]  reserved            0
=========  ==================  ===========================================

The three counters are performance figures. ``edge_broadcasts`` is exact for
a tile whose flag 8 is clear. The two cycle counters depend on the timing of
both streams and are not predicted by the reference model.

2.4 Status flags
----------------

Each flag is sticky for its tile and is reported in the tile's status beat.
The following table gives each case and its outcome.

=====  ========================  =============================================
Flag   Case                      Outcome
=====  ========================  =============================================
0      Reserved record kind      Beat dropped
1      Duplicate path order      Later record and its edges dropped; this
                                 also covers a 257th path. The dropped
                                 record's edge count is checked as for any
                                 path, so a mismatch also sets flag 4
2      Missing path order        An order below the highest loaded one has
                                 no record; it is skipped
3      Edge store overflow       Edges past the 512th dropped, the path keeps
                                 the edges that were stored
4      Edge count mismatch       Edge beat with no open path (dropped), or a
                                 path record or tlast before the count was
                                 reached (path keeps the edges received)
5      Active edge overflow      An edge added while 24 are active is
                                 dropped for good; a later edge is added
                                 when a slot is free
6      Missing configuration     First beat of the tile is not a
                                 configuration record; tile_tag is 0 and the
                                 beat is processed as its own kind
7      Reserved                  0
8      Full coverage             Every pixel of the tile ended hidden
=====  ========================  =============================================

An edge beat counts toward the current path's edge count even when it
carries the pad half of an odd count. Extra edge beats past the count are
dropped and set flag 4. A later configuration record within the same tile is
dropped and sets flag 4. A reserved record or a later configuration record
leaves an open path open, and the edge beats after it still count toward it.

3 Processing
============

3.1 Tile flow
-------------

The tile store has two banks. The loader writes an arriving tile into the
load bank while the other bank is resolved. When the last beat of a tile has
been written, the load bank is complete and ``s_axis_tready`` stays low until
the banks swap. The banks swap when the load bank is complete and the
resolving bank's fetch has ended. The fetch ends after the last edge read of
the tile has returned and its tile-end command has been issued, or when the
tile stopped on full coverage. At most four tiles may be between their start
command and their status beat. The swap waits while four are.

Each swap starts one tile. Tiles are numbered modulo 8 in the order they
start. The tile number travels with every broadcast command and with the
lanes' coverage flags, so that a flag of an earlier tile can never act on a
later one.

3.2 Path fetch and bands
------------------------

The path fetch walks the path table in increasing order, skipping orders
with no record. For each path it walks the bands 0 to 3. In band b with top
T = 2048 b it does the following.

1. It reads the path's next edges in stored order while their start band
   ``ys >>> 11`` is at most b. An edge whose extent in the band,
   ``[max(ys, T), min(ye, T + 2048))``, is empty is discarded. Every other
   edge is added to the active list, or dropped with flag 5 when 24 are
   already active. Reading stops at the first edge whose start band exceeds
   b, which stays unread for the next band.
2. It broadcasts every active edge once, one a cycle. After its broadcast an
   edge whose ye is at most T + 2048 is retired.
3. If at least one edge was broadcast in the band, it broadcasts one
   path-band end command with the path's order, fill rule and opaque flag.

The active list is emptied at the end of every path, which matters only
for an edge whose ye lies past 8192.
Edges are sorted by ys, so an edge with a start band below b is read in band
b only when the binner broke the sort order. Its part above band b is then
lost.

Each edge broadcast carries these values, computed in the top after the
edge is selected.

==========  =========  ======================================================
Field       Format     Value
==========  =========  ======================================================
x           s12.12     ``(x0 << 4) + ((slope * (T - ys)) >>> 8)``
slope       s7.12      The edge's slope
inverse     u8.12      ``min(2^20 - 1, floor(2^24 / |slope|))``, and
                       2^20 - 1 for a zero slope
y0          u4.8       ``max(ys, T) - T``
y1          u4.8       ``min(ye, T + 2048) - T``
winding     1 bit      The edge's winding
==========  =========  ======================================================

x is 24 bits wide and the product ``slope * (T - ys)`` is formed exactly
before the shift.

3.3 Row crossing
----------------

Lane l computes the crossing of row 8 b + l. Its rows span
R = 256 l to R + 256 in band coordinates.

::

    ya = max(y0, R)          yb = min(y1, R + 256)
    if ya >= yb: no crossing
    xa = (x * 256 + slope * ya) >>> 12
    xb = (x * 256 + slope * yb) >>> 12
    dy = yb - ya                          (1 to 256)
    xl = min(xa, xb)         xr = max(xa, xb)
    s  = +1 for winding 0, -1 for winding 1

The boundary height h(X) is the y extent of the crossing between xl and a
vertical line at position X, for xl < X:

::

    h(X) = min(dy, (min(X - xl, 65535) * inverse) >>> 12)

The crossing touches columns c0 to c1:

::

    c0 = xl >>> 8
    c1 = (xr - 1) >>> 8   if xr > xl, else c0
    cs = max(c0, 0)       ce = min(c1, 31)

If c0 > 31 the crossing lies right of the tile and changes nothing. If
c1 < 0 it lies left of the tile, and acc[0] gains s * dy * 256. Otherwise
each column c from cs to ce contributes as follows, and if xl < 0 acc[0]
also gains s * h(0) * 256 for the part left of the tile.

::

    xe   = max(xl, 256 c)                xx = min(xr, 256 c + 256)
    hin  = 0 if xl >= 256 c, else h(256 c)
    hout = dy if xr <= 256 c + 256, else h(256 c + 256)
    dyc  = hout - hin
    area = (dyc * (512 c + 512 - xe - xx)) >>> 1
    acc[c]     += s * area
    acc[c + 1] += s * (256 * dyc - area)

The width of a crossing is the number of columns, ce - cs + 1. A lane writes
up to ``PIXELS_PER_CROSSING`` columns, and the carry into the column after the
last one, in one cycle. A wider crossing takes
ceil(width / ``PIXELS_PER_CROSSING``) cycles. A crossing with no effect, and
a broadcast whose band extent misses the lane's row, takes one cycle.

The accumulator has 33 signed entries of 22 bits. Entry 32 only receives the
carry past column 31 and is never read. With at most 24 crossings in a row
and at most 65,536 added to an entry by one crossing, an entry and every
running sum stay within +-1,572,864, so 22 bits never overflow.

3.4 Resolve
-----------

At a path-band end the lane hands its accumulator bank to the resolve stage
and continues in the other bank. Resolve computes, for each pixel i of the
row:

::

    A    = acc[0] + ... + acc[i]
    a    = min(|A|, 65536)                       nonzero rule
    m    = |A| mod 131072                        even-odd rule
    a    = m if m <= 65536, else 131072 - m      even-odd rule
    cov  = min(255, (a * 255 + 32768) >> 16)
    out  = min(cov, vis[row][i])
    vis[row][i] = vis[row][i] - out              opaque paths only

The row is sent when at least one pixel has out > 0, and is otherwise
dropped. Resolve clears the accumulator bank as it reads it, so a bank always
returns to the front end cleared.

A lane holds the visibility of its four rows, 128 pixels of 8 bits. A tile
start command sets all of them to 255 when it reaches the resolve stage, in
order with the previous tile's path-band ends. The lane's ``full`` flag is
set when all 128 values are 0, and carries the number of the tile whose
visibility it describes.

A tile end command reaches the resolve stage after the tile's last path-band
end. The lane then sends its end token, after its last row of the tile. The
token carries the lane's ``full`` flag, and the status beat's flag 8 is the
AND of the eight tokens' flags.

3.5 Full-coverage stop
----------------------

When all eight lanes report ``full`` for the resolving tile, the path fetch
issues no further edge reads. The stop reaches the edge-read port within
eight cycles of the visibility write that hid the last pixel: lane
visibility write (cycle 0), lane ``full`` register (1), top capture register
(2), eight-way AND register (3), no edge read issued from cycle 4. An RTL
assertion checks the bound in every bench run.

On a stop, the active list is emptied, a path-band end is broadcast if the
current path-band has broadcast edges, and the tile-end command follows.
Edges already broadcast are resolved as usual and are invisible. A lane flag
of another tile number is ignored. Because the stop depends on timing, flag 5
of a tile that is fully covered is set only if the overflow occurs before the
stop, and ``edge_broadcasts`` of such a tile counts only the edges broadcast
before it.

3.6 Output order
----------------

Rows from different lanes leave in a free order within a tile. Rows of the
same tile row leave in increasing path order. The two halves of a row leave
in consecutive beats, half 0 first. The status beat is the last beat of the
tile, and every beat of the next tile follows it.

4 Throughput and latency
========================

Within a path-band the broadcast sends one edge a cycle while every lane has
a free input FIFO entry. A crossing of width up to ``PIXELS_PER_CROSSING``
takes one lane cycle, so the eight lanes compute eight row crossings in each
cycle that broadcasts an edge. The output stage sends one beat a cycle while
the blender is ready.

The sustained rates are lower, because the fetch and the collector spend
cycles that carry neither an edge nor a pixel beat. Each path-band end
command takes one broadcast cycle, and the fetch turnarounds between paths
and between tiles are given in the top pipeline document (section 3). A
path of n edges a band that span the whole tile therefore takes 4n + 11
broadcast cycles for 32n crossings, and each tile takes 8 more. At the
limit of 24 active edges this is 7.18 crossings a cycle. On the output, the
collector takes each lane's end token in a cycle of its own and then the
status beat, so a tile of b pixel beats takes b + 9 cycles.

The crossing rate is measured on tiles whose edges span whole bands, whose
crossings write at most four pixels, and whose paths have at least 16 active
edges in every band. The pixel rate is measured on tiles whose rows are all
visible. Both are counted over tiles sent back to back with the blender
always ready, from the first tile's status beat to the last one's. The rates
of the testbench's workload run (seed 1) are given in the following table.
Neither meets its target, so both are open items of the block.

==================  ======  ========  ===========================================
Rate                Target  Measured  Each tile
==================  ======  ========  ===========================================
Crossings a cycle   8.0     6.72      Three paths of 18 edges a band, 1,728
                                      crossings in 257 cycles a tile
Pixels a cycle      16.0    15.46     Four paths with every row visible, 256
                                      beats in 265 cycles a tile
==================  ======  ========  ===========================================

With fewer edges a band, another unit sets the rate. When the rows are
visible, the output does, since a path-band yields 16 beats and the
collector takes one beat a cycle. A path of n edges a band then runs at n/2
crossings a cycle up to 13 edges a band, and the fetch takes over from 14.
When no row is visible, the lane does. A path-band end waits in stage S
until resolve gives back the other accumulator bank (lane pipeline document,
section 2), so a lane takes one path-band every 10 cycles. A path of n edges
a band then runs at 0.8n crossings a cycle up to 7 edges a band, and the
fetch takes over from 8. The rates for 1 to 4 edges a band, measured with
the testbench on five back-to-back tiles of 32 paths whose edges span the
whole tile, are given in the following table.

=====  ============  ==============
Edges  Rows visible  No row visible
=====  ============  ==============
1      0.50          0.80
2      1.00          1.60
3      1.49          2.39
4      1.99          3.19
=====  ============  ==============

5 Ports and interfaces
======================

The ports of both levels, the credit protocols and the reset sequence are
given in the interface document.

6 Reset
=======

``rst_n`` is active low and may change at any time. It passes a two-flop
synchronizer (``vr_reset_sync``). The synchronized reset is applied first
to the port handshake registers, so ``s_axis_tready`` and ``m_axis_tvalid``
are low from the next clock edge, and one cycle later to the rest of the
top. Each lane receives its own registered copy of the logic reset, and
registers it again at its boundary. Every register is reset synchronously,
and every clock-gate enable is forced open while reset is asserted.

In ``test_mode`` the synchronizer is bypassed, so scan capture controls the
reset directly.

The minimum reset length is 8 cycles of ``clk`` with ``rst_n`` low. Two
cycles pass the synchronizer, one reaches the port registers and one more
the top logic, and the lanes see reset two cycles after the top. The top
logic must stay in reset for at least three cycles after the lanes' reset
begins, so that credits already on their way from a lane before its reset
are discarded by the top's reset. Release follows the same order. The top
logic leaves reset first, the lanes two cycles later, and the two stream
ports open two cycles after the top logic, once the lanes have left reset.

After ``rst_n`` rises, ``s_axis_tready`` and ``m_axis_tvalid`` are low
after the second, third and fourth rising edges of ``clk`` and do not rise
before the fifth, for a reset of any length. A pulse shorter than the minimum length is not
guaranteed to clear the block, but the ports stay closed for as long as any
part of the top logic is in reset.

A reset discards every loaded and partly resolved tile. No transfer is
accepted on either stream while the logic behind it is in reset.

7 Units and pipelines
=====================

The pipelines of the two levels are described in the top pipeline and lane
pipeline documents, which belong to this specification. They give every
stage, its latency and its stalls.

8 Size
======

The planned sizes of 26,000 cells per lane and 16,000 cells in the top were
estimates made before the first synthesis. ``PIXELS_PER_CROSSING`` moves the
lane's size most, so the lane was synthesized at each usable value. The
results are given in the following table (run lane-synth-1; the top's
figure is from run top-place-2).

=======================  ================  ===================
PIXELS_PER_CROSSING      Lane cells        Note
=======================  ================  ===================
4                        50,135            Chosen
5                        52,800
6                        54,300
8                        57,300
=======================  ================  ===================

No usable value comes near 26,000, so 4, the nearest, is set and the planned
sizes are corrected to the measured ones. Below 4 a crossing of four columns
takes two cycles and the crossing rate misses eight a cycle. The corrected
figures are given in the following table.

=====================  =================  ======================================
Level                  Synthesized cells  Main contents
=====================  =================  ======================================
``vr_lane``            50,135             7,961 flip-flops: 16-entry input FIFO
                                          (90 bits), two 33 x 22-bit
                                          accumulator banks, 128 x 8-bit
                                          visibility, two 256-bit row slots and
                                          the crossing, scatter and resolve
                                          pipelines
``itapua_vr`` (own)    52,909             10,007 flip-flops: 24 active-edge
                                          slots of 64 bits, the 12-stage edge
                                          setup, 16 collector beat slots, the
                                          256 x 2 path valid bits and the tag
                                          FIFO
Block                  453,989            8 lanes, the top and 8 SRAMs
=====================  =================  ======================================

The synthesis maps adders as parallel-prefix trees, which costs about 15% of
cells against the kit's ripple adder cells but is needed to meet 941 ps. The
top's planned size is 53,000 cells, its synthesized figure rounded up, and
sign-off allows 1.5 times that (79,500).

9 Floorplan
===========

9.1 Lane
--------

The lane die is 115.776 x 118.800 um with a 1.08 um margin to the core. Its
size follows from the routed lane of the first pass, which held 7,452 um2
of cells and taps, 5.5% more than its scan netlist (run lane-route-1). Its
shape follows from the top (section 9.2): with four lanes and three
channels across and two lanes and the spine down, the spine height and the
3:2 outline leave the lane about square. The derivation is given in the
following table.

======================================  ======================
Item                                    Value
======================================  ======================
Cell area after scan swap               7,061 um2
Growth from scan netlist to routing     5.5% (run lane-route-1)
Core at 56%                             13,300 um2
Core                                    113.616 x 116.640 um (13,252 um2)
Die, with a 1.08 um margin              115.776 x 118.800 um
Projected utilization                   56.2%
======================================  ======================

The 56% is judged on the routed lane, and on the placed lane with the 5.5%
growth (the placed lane holds 53.3%).

The die is a multiple of 0.432 um in x and 2.16 um in y, which are common
multiples of the site, the row height and the M2 to M5 track pitches, so that
the top can place copies and mirrored copies on its own rows and tracks.
Every lane pin is on M3 on the north edge, six tracks (0.216 um) apart,
grouped from west to east as broadcast (108 pins), coverage (4), clock,
reset, scan and lane index (14), and row output (145). The 271 pins take
60.7 um in the middle of the edge, and about 27 um at each end stay free.

9.2 Top
-------

The die is a 3:2 rectangle with the data flowing from west to east. The
lanes form two rows of four. The north row is mirrored (MX), so every lane's
pin edge faces the spine of top logic between the rows.

The spine height is set by the horizontal tracks that the top needs across
it. The placed top of the first pass, on a 47.52 um spine, had up to 1,201
nets crossing a vertical cut (flow/scripts/track_demand.tcl, which counts
the nets with pins on both sides of a cut). Over the tile store the 42 um
SRAMs block M1 to M4, so that only M6 crossed the whole spine there, and the
worst cut needed 123% of the horizontal tracks (819 after the global
router's adjustments and the supply straps). With the SRAMs in the middle
of the spine's height, a spine of height S offers about 13.6 S tracks on M6
and 31.7 (S - 42) on M2 and M4, all in tracks per um after the adjustments.
Keeping the worst cut within half of them needs S of at least 82.5 um. The
top's cells set a lower bound only: 8,354 um2 after the clock tree and
repair of the first pass, with 15% growth, fill a 57.6 um spine to 40%.

The spine is made 90.72 um, the next height on the 2.16 um grid that also
gives square lanes at 56% and a 3:2 die. The derivation is given in the
following table.

======================================  ==============================================
Item                                    Value
======================================  ==============================================
Lane outline                            115.776 x 118.800 um
Channel between lanes                   10.368 um (limit 12)
Die margin                              2.160 um
Spine                                   90.720 um
Die width                               2 x 2.160 + 4 x 115.776 + 3 x 10.368 = 498.528 um
Die height                              2 x 2.160 + 2 x 118.800 + 90.720 = 332.640 um
Die                                     498.528 x 332.640 um (aspect 1.499, 165,830 um2)
Core, with a 2.16 um margin             494.208 x 328.320 um
Spine area free of macros               40,350 um2 (top cells at 24% with growth)
======================================  ==============================================

The demand of the placed top on this outline is given in the following
table (flow/scripts/track_demand.tcl on the placed database, cuts every
10 um).

===========================  ==========  =================  =========
Cut                          Nets        Horizontal tracks  Use
===========================  ==========  =================  =========
Worst over the SRAMs         1,148       2,776              41%
Worst elsewhere              1,210       4,196              29%
At the keep-out              839         3,467              24%
First pass, worst            1,003       819                123%
===========================  ==========  =================  =========

From west to east the spine holds the input stage and loader, the four
256x64 edge SRAMs and the two 256x32 path SRAMs in back-to-back pairs with
their pins facing outward to their logic, the path fetch and active-edge
unit, the broadcast registers, the collector, and the two 128x64 output
SRAMs side by side with the output stage. Every SRAM stands in the middle
of the spine's height, so that signals pass it on M2 and M4 in the 23 to
25 um above and below, and on M6 over it. The binner pins are on the west
edge at the spine's height, the blender pins on the east edge, and the
clock, reset and scan pins on the south edge in the middle channel, which
they climb to the spine.

The middle channel has rows only at its foot: twenty rows (5.4 um) between
the two lanes, 1.08 um clear of each. They hold the clock root buffer, the
reset and test ports' buffers, and the launch buffers of the nets that
climb the channel. Every net that joins the foot to the spine (about
119 um) is driven by a ``BUFx12f`` at its driving end and has no other
load on the climb: a net driven at the foot gets a launch buffer there and
a ``BUFx6f`` head buffer in the first spine rows above the channel, which
drives its spine loads; a net driven from the spine gets its launch buffer
above the channel (flow/itapua_vr/crossing.tcl, at the clock tree stage,
35 nets up and 32 down on top-route-9). Launch buffers and their nets are
dont_touch. With four rows, full of repair buffers, legalization had moved
the scan port buffers into the spine and left the ports' ``BUFx2``
driving cells on the whole climb, which took up to 351 ps of slew at SS
against the 320 ps limit (top-route-7).

The keep-out (20.088 x 20.250 um) lies against the north edge of the spine,
4.752 um east of the middle channel, over the pin-free west end of lane 6.
It carries a placement blockage, its rows are cut, and a routing blockage on
M1 to M4 keeps signal routing above M5 there. It takes 20 um of the 45 um
north half of the spine at that place, east of the SRAMs and away from the
broadcast and row output pins of lanes 5 and 6, so that the buses along the
spine keep the south half and M6.

10 Clocking
===========

10.1 Clock and gating
---------------------

``clk`` is the only clock. The clock gates are ``ICGx1`` cells behind
``vr_clock_gate`` with their test enable on ``scan_en``. Before the clock
tree, timing uses an ideal clock with 28 ps setup and 8 ps hold uncertainty
and 5% derates on cells and nets, and 10% on the SRAMs, whose views are
typical only.

10.2 Lane insertion delay
-------------------------

The lane's insertion delay targets are given in the following table. They
are the mean arrival at the lane's registers from the first cell of its
tree on the routed lane, with the sign-off parasitics (project clock
report), for the first outline (run lane-route-1, commit 3d22b67) and the
second (run lane-route-2, commit 7589b03). The top's flow uses 238 ps at SS
and 143 ps at FF, within 2 ps of both.

==========  ========================  ========================
Corner      lane-route-1 (ps)         lane-route-2 (ps)
            mean / skew               mean / skew
==========  ========================  ========================
SS          238 / 21                  237 / 33
TT          177 / 20                  176 / 27
FF          143 / 19                  142 / 24
==========  ========================  ========================

Every lane port is registered on both sides. The top's side of each lane
port is given 60% of the period, for its register and up to 300 um of
repeated wire, and the lane keeps the rest.

10.3 Top clock structure
------------------------

The top's clock is built in four parts (flow/itapua_vr/cts.tcl), which are
given in the following table.

==================  ===============================================================
Part                Structure
==================  ===============================================================
Root                ``BUFx24`` at the clk pin, in the rows at the foot of the
                    middle channel, so that the port drives only a short wire
Trunk               One net up the middle channel to the spine, on M5 to M7 with
                    double spacing, and double width on M6 and M7 (M5 allows
                    rectangles only, so it keeps its own width)
Lane tree           A two-level H-tree of ``BUFx16f`` from the middle of the die
                    along the spine's south edge, below the SRAMs: one buffer a
                    side at the middle of its two lane columns, and one a
                    column at the lanes' clk pins, driving the column's south and
                    north lane. Its nets carry the same rule as the trunk.
Register tree       The tree builder's tree for the top's flip-flops and clock
                    gates, below the trunk. The lanes and SRAMs are off the net
                    while it is built. Clock gates over 200 registers are first
                    copied, each copy at the centre of its part of the registers.
SRAM clock pins     One buffer each, of the nearest leaf buffer's size and fed
                    from that buffer's input. After the delay chain, a buffer
                    whose pin is more than 10 ps off the top registers' mean at
                    SS or FF moves to the ungated clock net within 80 um that
                    brings the pin nearest that mean at both corners
                    (``SRAM_TAPS``, from run top-route-10)
Delay chain         ``BUFx4`` cells ahead of the earlier of the two trees, as many
                    as bring the lanes' registers (clk pin plus the lane's
                    insertion delay) nearest the top's registers at SS and FF
==================  ===============================================================

All clock nets route on M5 to M7. The tree is balanced on wires estimated
on M5 and judged again on the global route's wires.

11 Power
========

Lanes use M1 to M5 for all routing. Their grid has M1 and M2 rails and M5
straps 2.7 um apart over the whole lane, which are also the lane's supply
pins. The top joins them with M5 straps at 5.4 um, crosses the lanes with
M6 straps 5.4 um apart, joins M6 to M8 with M7 and carries the M8 and M9 mesh, with M8 straps
5.4 um apart (M8 carries no signals) and M9 straps 25 um apart. The static
drop budget of 2% per rail is shared as 1.7% for the top and 0.3% inside a
lane.

11.1 Vt mix and leakage
-----------------------

At each level at most 35% of the standard cells are SLVT and at least 30%
RVT. Leakage recovery (flow/scripts/leakage.tcl) runs on each level's
timing-closed routed database ahead of its final stage: cells off the
clock network with setup slack at SS move one Vt up, and a move is undone
where any endpoint at SS or FF would fall below the flow's margins (10 ps
setup, 12 ps hold) or below its own slack where that was less. The lane's
boundary-path cells keep their cells, so that its views keep their timing.
The figures below are from the stage's reports, which count cells as the
project's Vt check does (taps, fillers and macros left out); leakage is
the standard cells' at TT. The SRAM views are typical only, so any figure
that includes their leakage is an estimate.

==========  =========  ==============  =============  ===========  ===========
Level       Recovery   RVT             LVT            SLVT         TT leakage
==========  =========  ==============  =============  ===========  ===========
Lane        before     43,246 (82.6%)  8,602 (16.4%)  503 (1.0%)   18.49 uW
Lane        after      48,242 (92.2%)  3,862 (7.4%)   247 (0.5%)   12.97 uW
Top cells   before     55,928 (95.3%)  2,502 (4.3%)   267 (0.5%)   14.10 uW
Top cells   after      56,784 (96.7%)  1,765 (3.0%)   159 (0.3%)   12.55 uW
==========  =========  ==============  =============  ===========  ===========

Lane figures are from run lane-route-3, which release-2 and release-4
reproduced. Top figures (the top's own cells, lanes and SRAMs left out)
are from run release-4: before recovery from the recovery stage's report,
after it from the project's Vt check on the final database, which holds
the patch stage's 10 hold buffers and the trim stage's change too. With
its eight lanes the whole block holds 477,516 standard cells (RVT 92.7%,
SLVT 0.4%) and 116.3 uW of standard-cell leakage at TT after recovery
(162.0 uW before).

12 RTL freeze
=============

The RTL is frozen from the first full pass on. A change to it needs a reason
from a report, a review finding or a failing test, and is recorded with that
reason in the design review.

One change has been made under this rule: the broadcast registers are kept
in one copy for each column of lanes (design review D5, from the flat
timing of run top-route-2).

The first full pass was built on a lane of 112.320 x 136.080 um and a top
of 484.704 x 324.000 um with a 47.52 um spine. The routed lane held 7,452
um2 of cells and taps, 5.5% more than its scan netlist, and the top's global
route found the spine short of horizontal tracks beside the SRAMs. The
outline of section 9 (lane 115.776 x 118.800 um, top 498.528 x 332.640 um)
follows from those two results. It is in the limits as goals: a die of at
most 13,755 um2 for the lane, and of at most 165,831 um2 with a width 1.49
to 1.51 times its height for the top. Both levels pass them in one
``make signoff`` from a clean checkout (run release-4). The figures, as
sign-off reads them from that run's routed databases (the same as
release-2's):

=====  ======================  ======================  ============  =============
Level  Die (um)                Core (um)               Die (um2)     Core (um2)
=====  ======================  ======================  ============  =============
Lane   115.776 x 118.800       113.616 x 116.640       13,754.2      13,252.2
Top    498.528 x 332.640       494.208 x 328.320       165,830.4     162,258.4
=====  ======================  ======================  ============  =============

The top's core holds the eight lanes and eight SRAMs (114,106.5 um2 of
macros) and 8,343.4 um2 of its own cells: 75.6% of the core in sign-off's
count (release-4; release-2 held 8,418.1 um2 of cells).
