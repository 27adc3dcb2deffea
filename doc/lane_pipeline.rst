=====================================
itapua-vr lane pipeline
=====================================

1 Pipeline
==========

The lane ``vr_lane`` has a front end and a resolve back end. The front end
takes broadcast commands from the input FIFO, computes the row crossing of
each edge and adds its area and cover into the front accumulator bank. The
back end resolves a bank at each path-band end, clips the row against the
lane's visibility and hands visible rows to the output buffer. The two ends
are joined by the two accumulator banks and by a command queue of four
entries, which keeps path-band ends, tile starts and tile ends in broadcast
order.

Every input is registered on entry and every output leaves from a register.
Clock gates (``vr_clock_gate``) cover the 16 FIFO entries, the 8 accumulator
groups (4 per bank) and the 16 visibility groups. The lane reset is ORed
into every gate enable, and ``scan_en`` drives every gate's test enable.

The stages are listed in the following table. The cycle column counts from
the cycle in which a command is at the lane's ``bc_`` ports, for a command
that meets no stall. For resolve it follows a path-band end and shows
group 0 of the row, and groups 1 to 3 follow one cycle apart.

=======  =====  ===============================  ==========================================
Stage    Cycle  Registers                        Work
=======  =====  ===============================  ==========================================
IN       1      ``in_*``                         Boundary registers of the ``bc_`` ports
FIFO     2      16 entries of 90 bits            Entry written, earliest pop, ``bc_credit``
                                                 registered on the pop
X1       3      ``x1_*``                         Row clip (ya, yb, miss), slope x lane
X2       4      ``x2_*``                         slope x ya, slope x yb, x at the row top, dy
X3       5      ``x3_*``                         xl, xr and xr - 1, ends picked by the slope
                                                 sign
X4       6      ``x4_*``                         c0, c1, cs, ce, end fractions, distance to
                                                 the first boundary
X5       7      ``x5_*``                         distance x inverse as two 16 x 10 products
X6       8      ``x6_*``                         Products held for the sequencer
S        9      ``seq_*``                        Segment of up to ``PIXELS_PER_CROSSING``
                                                 columns, first boundary product
H1       10     ``h1_*``                         h(X) at the segment's boundaries
H2       11     ``h2_*``                         Column heights, area factors, left term
M1       12     ``m1_*``                         Column areas
M2       13     ``add_*``, ``command_*``         Signed contributions, commands to the queue
SC       14     ``scatter_*``                    Contributions placed on the 33 entries
A        14     2 banks of 33 x 22 bits          Add into the front bank at the end of SC
Q        14     4 entries                        Command queue, pop and output slot
                                                 reservation
R0       15     ``issue_*``                      Bank group of 8 entries read and cleared
R1       16     ``r1_*``                         Prefix sums of pairs
R2       17     ``r2_*``                         Prefix sums of fours
R3       18     ``r3_*``, ``running``            Running cover sum across the row
R4       19     ``r4_*``                         Fill rule
R5       20     ``r5_*``                         8-bit coverage
R6       21     ``r6_*``                         Visibility read
R7       22     ``r7_*``, 16 x 64 bits           Clip, visibility write at the end of R7
R8       23     ``r8_*``                         Output slot write, commit at group 3
OUT      28     2 slots of 256 bits              Half 0 on ``out_*``, half 1 one cycle later
=======  =====  ===============================  ==========================================

A row therefore leaves 28 cycles after its path-band end was at the ports,
when neither its edges nor the output stall it. A tile end leaves as an end
token 24 cycles after it was at the ports. A tile start sets the visibility
to 255 in cycle 14, when it is popped from the queue, and ``full_tile``
shows the new tile from cycle 16. ``full`` and ``full_tile`` are registered
one cycle after the visibility write (R7) that hides the last pixel.

2 Stalls
========

The front end moves as a whole. When stage S holds, the FIFO pop and stages
X1 to X6 hold with it, and stages H1 to SC never stall. S holds in these
cases:

- A crossing wider than ``PIXELS_PER_CROSSING`` columns stays in S for
  ceil(width / ``PIXELS_PER_CROSSING``) cycles. A crossing of at most
  ``PIXELS_PER_CROSSING`` columns, one with no effect and one that misses the
  lane's row take one cycle, so the FIFO pops one entry a cycle in steady
  state.
- A path-band end waits while the other bank still belongs to resolve,
  because it hands over the front bank and the next edge writes the other
  one.
- Any command waits while the command queue is full. The count includes the
  commands between S and the queue.

Resolve issues one group of eight pixels a cycle, so a row takes four cycles,
and the next row can start in the cycle after its group 3. The queue is
popped in these cases only:

- A path-band end is popped once an output slot is free and the same-row
  interlock of section 3 allows it.
- A tile start is popped once no row is being issued and stages R1 to R7
  are empty.
- A tile end is popped once no row is being issued and an output slot is
  free.

The output buffer sends a row only while it holds both collector credits, as
half 0 and then half 1 in consecutive cycles. An end token needs one credit.
A slot is reserved at the pop and freed when its row or token has left. A row
whose pixels are all zero frees its slot at R8 without being sent.

3 Hazards
=========

Visibility is read in R6 and written at the end of R7. A path-band of row b
that follows an opaque path-band of the same row could read a group before
the earlier write. Resolve therefore keeps a one-hot of the rows with an
opaque write in R0 to R7 and does not pop a path-band end whose row is in
it. Such a path-band end is popped no earlier than the cycle after the
opaque path-band's group 3 has left R7, so that its group 0 enters R0 at
least 12 cycles after the opaque path-band's group 0. The bank rule of
section 2 already keeps it at least 10 cycles behind, so the interlock
delays it by at most 2 cycles. Path-bands of other rows, and those behind a
non-opaque path-band, are not delayed.

A tile start must not change the visibility under a group of the previous
tile, so it waits for R1 to R7 to drain and then sets every pixel to 255 in
one cycle. Rows of the previous tile that are still waiting for credits in
the output buffer are not affected, and the tile's end token stays ahead of
the next tile's rows.

A path-band end reaches the command queue in the cycle in which its last
edge is added into the bank (end of SC). Resolve reads the bank no earlier
than two cycles later. Resolve clears each group as it reads it and gives
the bank back after group 3, so a bank always returns to the front end
cleared. The front end writes the bank again no earlier than six cycles
after that.

An end token carries the AND of all 128 visibility values being zero, taken
in R8, after every write of the tile's rows has completed.
