=====================================
itapua-vr top-level pipeline
=====================================

1 Units
=======

The top level ``itapua_vr`` moves a tile from the binner stream into the
tile store, walks its paths band by band, broadcasts one command a cycle to
the eight lanes and collects their rows into the blender stream. Every
lane input and output is registered on the top side as well as in the lane.

The units are listed in the following table.

======================  ====================================================
Module                  Function
======================  ====================================================
``vr_reset_sync``       Two-flop synchronizer of ``rst_n``, bypassed in
                        ``test_mode``
``vr_reset_ctrl``       Port, logic and per-lane reset registers
``vr_input``            ``s_axis`` beat register and ``s_axis_tready``
``vr_loader``           Record decode, status flags 0 to 4 and 6, path
                        valid bits of the loading and resolving tiles,
                        tile store writes
``vr_bank_control``     Swap rule, load bank and tile numbering
``vr_tile_store``       Four 256x64 and two 256x32 macros with their input
                        and capture registers
``vr_path_fetch``       Path record prefetch, band walk, edge reads, edge
                        queue and command sequencing
``vr_active_edges``     24 active-edge slots, select, add and retire
``vr_edge_setup``       x at the band top, band extent and inverse slope
``vr_inverse_step``     One radix-4 stage of the inverse slope divider
``vr_broadcast``        ``bc_*`` registers, lane credits and broadcast
                        counters
``vr_full_stop``        ``full`` capture, eight-way AND and stop check
``vr_tile_status``      Tag, flags and counters of the open tiles
``vr_collector``        Lane beat slots, round robin, beat select
                        register and status beat
``vr_output_buffer``    Two 128x64 macros as one 128-beat FIFO, and the
                        tag queue
``vr_output_stage``     Four-beat prefetch queue and ``m_axis`` registers
======================  ====================================================

Every SRAM sits behind a ``vr_sram_*`` wrapper. Its inputs come from
registers, and its read data is captured in a register before any logic.

2 Pipeline latencies
====================

The latencies below are counted in cycles of ``clk`` from the cycle in which
the first event is visible at a register output or on a port.

======================================================  =======
Path                                                    Cycles
======================================================  =======
``s_axis`` transfer to beat register                    1
Beat register to macro input register                   1
Path record read, issue to next-path register           4
Edge read, issue to edge queue head                     4
Edge queue head to active slot                          2
Select to ``bc_valid`` (S0 to S11, broadcast register)  13
Edge read issue to ``bc_valid``                         19
Swap to tile start on ``bc_valid``                      14
Lane ``out_valid`` to ``m_axis_tvalid``                 7
======================================================  =======

The edge setup pipeline has twelve stages, and the broadcast register
follows the last. The stages are given in the following table.

=========  ================================================================
Stage      Content
=========  ================================================================
S0         Selected edge or command, band and tile number
S1         T - ys, y0, y1, magnitude, three times the magnitude and
           negation of the slope, small-slope flag
S2         Product slope x (T - ys) plus x0 x 4096 as a carry-save pair,
           first divider step
S3         x, from the sum of the pair, bits [31:8]
S2 to S11  Ten radix-4 divider steps, two quotient bits each
=========  ================================================================

The divider computes floor(2^24 / d), with d the slope magnitude, from a
starting remainder of 16. This works because 2^24 is 16 x 4^10 and the
quotient of every divisor of 17 or more fits 20 bits. A slope of magnitude
16 or less takes the clamp value 2^20 - 1. T - ys is formed in 14 bits. An
edge is never read in a band above its start band, so the difference lies
in (-2048, 6144].

The whole setup pipeline holds when its last stage has a command and some
lane has no credit. The hold is computed one cycle ahead from the next
valid bit of the last stage and the next credit counts, and it is
registered in five copies: one for the band walk and one for each group of
three stages (S0 to S2, S3 to S5, S6 to S8, S9 to S11). The copies are
equal in logic and are kept as separate registers in synthesis. The
one-cycle loop of ``vr_active_edges`` holds
only the valid and pending vectors, the lowest-pending and lowest-free
priority selects, and the add and retire updates.

3 Band walk
===========

Edges are read one a cycle in stored order into a four-entry queue. The
head entry is a register of its own, loaded together with its start band,
end band and empty-extent flag, and up to three entries wait behind it. A
returning edge goes straight to the head when the head is free and nothing
waits, so the read latency is unchanged. A read is issued only while the
queue entries and the reads in flight are fewer than four. The head of the
queue is taken while its start band is at most
the current band. An empty extent is discarded, and any other edge is added
to the list in the next cycle unless 24 edges are already active in the
band, which sets flag 5.

The band ends when the head lies in a later band or the path has no edge
left, no add is pending, and every active edge has been broadcast once. The
path-band end command then takes the slot of the select. Each edge retires
at its broadcast in its last band, and band 3 retires every edge. At the end
of band 3 the queue is flushed and reads still in flight are dropped by a
one-bit epoch.

The turnarounds, measured at the broadcast register, are given in the
following table.

===============================================  ======
Case                                             Cycles
===============================================  ======
Between edges of one path-band                   1
Last edge to next band, all edges carried        2
Last edge to next band, first edge new           4
Empty band                                       1
Band 3 end command to first edge of next path    8
Band 3 end command to first edge of next tile    16
===============================================  ======

The next path record is fetched while the current path is walked. The last
row applies when the next tile is already loaded, and its cycles include the
tile end and tile start commands.

4 Bank swap
===========

The loader sets its complete flag when it takes the beat with
``s_axis_tlast``. If a path is still open, its record is written in the
next cycle, and the load bank is done after that write. The banks swap in
the cycle in which the load bank is done, the fetch is idle and fewer than
four tiles are between their swap and their status beat. The fetch is idle
once the tile end command has entered S0 and no edge or path read is in
flight.

``s_axis_tready`` is still high at the edge that ends the cycle in which
the loader takes a tile's ``tlast`` beat, so one beat of the next tile can
be taken there. It is low from then until the cycle after the swap. The
loader takes a beat in the cycle after its transfer, or, if the beat waited
in the beat register, in the cycle after the swap.

At the swap the loaded tile receives the next tile number, its tag and flags
move to the tile status table, and its path valid bits move to the resolve
side while the load side is cleared. The valid bits follow the tile rather
than the bank, so neither the fetch nor the duplicate check passes through
a bank select. The fetch sends the tile start command in the next cycle,
unless the broadcast holds it.

The fetch clears the valid bit of a path record one cycle after it issues
the read. The record read is in flight for three cycles, and no new record
is issued while it is, so the late clear is never seen by the next lowest
order search.

5 Full-coverage stop
====================

The stop path is given in the following table. Cycle 0 is the lane's
visibility write.

=====  ===============================================================
Cycle  Register
=====  ===============================================================
1      Lane ``full`` and ``full_tile``
2      Top capture registers
3      Eight-way AND of ``full`` where ``full_tile`` equals the running
       tile, cleared at every swap
4      Edge read register at the macro pins stays clear
=====  ===============================================================

On the stop the active list, the edge queue and the add register are
cleared and the next path record is discarded. A path-band end follows if
the current band has broadcast an edge, then the tile end command. The
fetch becomes idle when the reads in flight have returned.

An assertion in ``vr_full_stop`` fails if an edge read is at the macro pins
eight or more cycles after the visibility write, counted from the first
cycle in which the capture registers show all eight flags of the running
tile.

6 Collection and output
=======================

Each lane output lands in one of the lane's two beat slots. The collector
works in two stages. In the first, it grants one slot a cycle in round-robin
order and returns the lane's credit. In the second, a registered one-hot
select over the 16 slots drives the beat and tag into the output buffer's
write register, so the wide multiplexer starts at registers. The select is
held in five equal copies, one for each 32-bit data slice and one for the
tag, and synthesis keeps them apart to limit the load on each. A granted slot
cannot be refilled before the second stage has read it, because its credit
leaves the top one cycle after the grant.

A row half 0 is granted only if the output buffer, counting the beat held
in the select register, has room for two more beats and the tag queue for
one more entry. Its half 1 is granted in the next cycle, so the two halves
enter the buffer in consecutive cycles. An end token takes no buffer space.
After a lane's token the lane is skipped until the status beat is granted.
The status beat is granted in the first cycle in which all eight tokens are
in and no row is half taken, and it is written to the buffer one cycle
later.

A beat counts as stored when its write is at the buffer macro pins, which
is one cycle before the macro writes it. A read issued in that cycle reaches
the macro one cycle after the write, so it returns the new beat.

The output stage keeps up to four beats in its queue and reads in flight.
A read is issued when fewer than four are held. The request does not depend
on ``m_axis_tready``, so the port input reaches only the queue pointers and
the load enable of the ``m_axis`` registers. Three of the four entries cover
the read latency and the fourth covers the pop that the request sees one
cycle late, so a ready blender still receives one beat a cycle.

The status counters are defined as follows.

======================  ======================================================
Field                   Count
======================  ======================================================
``edge_broadcasts``     Edge commands loaded into the broadcast register
``broadcast_cycles``    Per path-band, cycles from the first edge on
                        ``bc_valid`` to the last, inclusive
``tile_cycles``         Cycles from the cycle in which the tile start is on
                        ``bc_valid`` to the cycle in which the status beat is
                        taken into the buffer
======================  ======================================================

All three saturate at 65,535.

7 Reset sequence
================

The sequence is given in the following table. Cycle 0 is the clock edge at
which ``rst_n`` is first sampled low, or first sampled high for release.

=====  ================================================  ===================
Cycle  Assertion                                         Release
=====  ================================================  ===================
1      Synchronizer output low                           Output high
2      ``s_axis_tready`` and ``m_axis_tvalid`` low,      Top logic reset
       top logic reset register high                     register low
3      Top logic cleared, lane reset copies low          Lane copies high
4      Lane boundary reset register high                 Lane reset low,
                                                         both ports open
=====  ================================================  ===================

The eight lane reset copies are equal in logic. Synthesis must keep them as
eight registers so that each can be placed at its lane.

8 Clock gates
=============

Every gate is a ``vr_clock_gate`` with ``scan_en`` on its test enable. The
synchronized logic reset is ORed into every enable. The gated registers hold
data only, and their valid bits and pointers run on ``clk``. The gates are
listed in the following table.

=======================================  =====  ==========================
Instance                                 Count  Enable
=======================================  =====  ==========================
``u_active_edges.u_slot_gate``           1      Edge added to the list
``u_path_fetch.u_queue_gate``            1      Edge stored behind the head
``u_collector.g_lane[n].u_slot_gate``    8      Lane ``out_valid``
``u_output_buffer.u_tag_gate``           1      Tag pushed
``u_output_stage.u_queue_gate``          1      Buffer read data valid
=======================================  =====  ==========================
