=====================================
itapua-vr interface
=====================================

1 Top-level ports
=================

``itapua_vr`` has three port groups, each on one die edge. Both streams
follow AXI4-Stream: a transfer takes place on a rising edge of ``clk`` at
which both ``tvalid`` and ``tready`` are high, and a source that raises
``tvalid`` holds it and its data until the transfer.

The binner stream enters on the west edge.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Description
=====================  =====  ======  ==========================================
``s_axis_tdata``       in     128     Record, section 2.2 of the specification
``s_axis_tuser``       in     2       Record kind
``s_axis_tlast``       in     1       Last beat of a tile
``s_axis_tvalid``      in     1       Beat valid
``s_axis_tready``      out    1       Beat accepted; registered
=====================  =====  ======  ==========================================

The blender stream leaves on the east edge.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Description
=====================  =====  ======  ==========================================
``m_axis_tdata``       out    128     Sixteen 8-bit pixels, or the status beat
``m_axis_tuser``       out    16      Order, row, half and status bit
``m_axis_tlast``       out    1       Status beat, last of a tile
``m_axis_tvalid``      out    1       Beat valid; registered
``m_axis_tready``      in     1       Blender ready
=====================  =====  ======  ==========================================

Clock, reset and test enter on the south edge.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Description
=====================  =====  ======  ==========================================
``clk``                in     1       Clock, rising edge
``rst_n``              in     1       Reset, active low, any timing
``scan_en``            in     1       Scan shift enable, 0 in functional mode
``test_mode``          in     1       Test mode, 0 in functional mode
``scan_in``            in     32      Scan chain inputs
``scan_out``           out    32      Scan chain outputs
=====================  =====  ======  ==========================================

All outputs are driven from registers. ``scan_out`` is 0 in the RTL and is
driven by the chains after scan insertion.

2 Stream behaviour
==================

``s_axis_tready`` is high while the load bank can take a beat. It is still
high at the edge after the loader takes a tile's ``tlast`` beat, so one beat
of the next tile can be taken there, and low from then until the cycle after
the banks swap. The loader takes one beat a cycle, in the cycle after its
transfer or, for a beat that waited over a swap, in the cycle after the swap.

``m_axis_tvalid`` is high while the output buffer holds a beat. The beats of
one tile leave in the order of section 3.6 of the specification, and the
status beat ends every tile, even one with no visible row.

Where requests meet, the outcomes are as follows.

======================================  ========================================
Case                                    Outcome
======================================  ========================================
Two path records with one order         The first is kept, flag 1
A beat during reset                     Not accepted, ``s_axis_tready`` is low
Reset while ``m_axis_tvalid`` is high   The beat is withdrawn at the next edge;
                                        the blender must discard a partial tile
Blender stalls                          Lanes stall through credits, no row is
                                        lost, the input stalls once both banks
                                        are busy
Several lanes with rows ready           Taken in round-robin order, a row's two
                                        beats together
======================================  ========================================

3 Lane ports
============

``vr_lane`` registers every input and drives every output from a register,
so no path crosses its boundary without a register at each end. The top
registers each lane's inputs and outputs on its side too.

==================  =====  ======  ==============================================
Port                Dir    Width   Description
==================  =====  ======  ==============================================
``clk``             in     1       Clock
``rst_n``           in     1       Synchronous reset from the top, active low
``scan_en``         in     1       Scan shift enable
``test_mode``       in     1       Test mode
``scan_in``         in     4       Scan chain inputs
``scan_out``        out    4       Scan chain outputs
``lane_index``      in     3       Lane number, tied at the top
``bc_valid``        in     1       Broadcast command valid
``bc_kind``         in     2       0 edge, 1 path-band end, 2 tile start,
                                   3 tile end
``bc_band``         in     2       Band of an edge or a path-band end
``bc_tile``         in     3       Tile number
``bc_order``        in     8       Path order, in a path-band end
``bc_fill``         in     1       Fill rule, in a path-band end
``bc_opaque``       in     1       Opaque flag, in a path-band end
``bc_x``            in     24      x at the band's top, s12.12
``bc_slope``        in     19      Slope, s7.12
``bc_inverse``      in     20      Inverse slope, u8.12
``bc_y0``           in     12      Extent start in the band, u4.8
``bc_y1``           in     12      Extent end in the band, u4.8
``bc_winding``      in     1       Winding
``bc_credit``       out    1       One input FIFO entry freed
``out_valid``       out    1       Output transfer valid
``out_data``        out    128     Row half h, pixel 16 h + i in bits
                                   [8 i + 7 : 8 i], or end token flag in bit 0
``out_tag``         out    14      {half, row[4:0], order[7:0]}
``out_end``         out    1       End token of the tile
``out_credit``      in     1       One collector slot freed
``full``            out    1       Every pixel of the lane's rows hidden
``full_tile``       out    3       Tile number that ``full`` describes
==================  =====  ======  ==============================================

Fields of a ``bc_`` command that its kind does not use are don't-care.

The lane is specified for the sequences that the top sends (section 3.2 of
the specification). Each tile has a tile start, then path-bands of 1 to 24
edges of one band, each followed by its path-band end, then a tile end.
Path orders rise from one path to the next within a tile, and the
path-bands of one path come in band order. At most four tiles are open at
one time, each from its tile start to its end token.

``bc_valid`` must be low at the first rising edge that samples ``rst_n``
high. A command is taken from the next edge.

3.1 Broadcast credits
---------------------

Each lane has an input FIFO of 16 entries. After reset the top holds 16
credits for each lane. Each broadcast command of any kind costs one credit of
every lane, and the top broadcasts only while every lane holds a credit. A
lane pulses ``bc_credit`` for one cycle for each entry that it removes from
its FIFO, and the top adds one credit for each pulse.

3.2 Output credits
------------------

The collector has two beat slots for each lane. After reset each lane holds
two credits. A row costs two credits and is sent only when the lane holds
both, as two transfers in consecutive cycles, half 0 first. An end token
costs one credit. The collector pulses ``out_credit`` for one cycle for each
slot that it frees.

After the collector takes a lane's end token, it takes nothing more from that
lane until the tile's status beat is written, so no row of the next tile can
overtake the status beat.

3.3 Coverage flag
-----------------

``full`` and ``full_tile`` are 0 after reset and valid in every cycle from
then on. The top acts on ``full`` only while ``full_tile`` equals the number
of the tile whose fetch is running.
