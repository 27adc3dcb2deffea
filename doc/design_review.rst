=====================================
itapua-vr design review
=====================================

1 Scope
=======

The architecture plan was reviewed against the requirements before any
design work, by reading and working concrete cases through it. Each finding
below has a failing case, a severity, the fix taken into the specification
and the test or run that covers it. Bench runs are named by their
``+test`` argument. Findings R1 to R13 come from the first review of the
plan. R14 to R17 come from a second reading of the plan. D1 onward are the
designers' own, from the cases that the reviews did not reach. F1 to F9
come from the review of the second floorplan and the designed top clock
(specification sections 9 and 10), which was given the requirements and
those sections only.

2 Findings of the plan reviews
==============================

The findings of both reviews are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fully covered tile stops the next tile, since the AND of ``full``
       stays high until the lanes clear, and a stop that never counts as
       the last edge read hangs the swap.
     - serious
     - Tile number on every command and on ``full``, obeyed only when it
       matches; a stop ends the tile's fetch.
     - ``fullstop``; assertion on the eight-cycle stop in every run
   * - R2
     - A 64-bit lane output gives 8 pixels a cycle, not 16.
     - serious
     - ``out_data`` is 128 bits, one beat a cycle from any lane.
     - ``workload`` (pixels_per_cycle)
   * - R3
     - The banks swap while the last path in front-to-back order still
       reads edges for later bands, and the loader overwrites them.
     - serious
     - Swap only after the tile's last edge read has returned, or after a
       full-coverage stop.
     - ``banks``
   * - R4
     - A crossing 3.5 pixels wide from x = 10.75 to 14.25 writes five
       pixels, so four pixels a cycle does not give one cycle per crossing.
     - serious
     - Width is the number of columns written; up to
       ``PIXELS_PER_CROSSING`` columns and the carry in one cycle.
     - ``basic`` (case widths); ``workload`` (crossings_per_cycle)
   * - R5
     - The output buffer has no room for beat tags.
     - moderate
     - Tag FIFO in flops beside the SRAMs; ``m_axis_tuser`` is 16 bits.
     - Every run compares every tag
   * - R6
     - An empty tile has no row to carry ``tlast``, and a status beat sent
       on a top event can overtake rows still in the lanes.
     - moderate
     - End tokens from every lane; the status beat waits for all eight.
     - ``banks`` (case empty), ``order``
   * - R7
     - With the blender stalled, clock gates are closed when reset arrives,
       so valid bits and pointers keep stale state and credits double.
     - moderate
     - Reset is ORed into every clock-gate enable.
     - ``reset_mid``
   * - R8
     - An edge ending exactly on a band boundary keeps its slot, so a legal
       tile overflows the 24 active edges.
     - moderate
     - Half-open intervals; an edge ending at y = 8.0 retires after band 0.
     - ``errors``
   * - R9
     - The top's share of the drop cannot hold over the SRAM cluster.
     - serious
     - Drop split 1.7% top and 0.3% lane; denser mesh and bumps over the
       SRAM pairs.
     - Lane sign-off drop 0.131% against its 0.3% (lane-route-1). Top
       sign-off drop 3.14% on VDD and 3.46% on VSS against its 1.7%
       (top-route-1), worst at the east SRAM pair, where an SRAM's
       current ran along one M8 strap (21.6 um pitch, 0.4 ohm a square in
       sign-off). With M8 straps at 5.4 um: top 0.88% on VDD and 1.01% on
       VSS (top-route-2); combined with the lane's, 1.01% and 1.15%
       against 2% (make check-drop, passes). Closed
   * - R10
     - The timing budget assumed 60 ps clock to output instead of about
       110 ps, so stages start 55 ps short.
     - moderate
     - Register-to-register budget of about 700 ps and 25 gate levels.
     - Placed timing at SS with scan flip-flops: lane -16.8 ps
       (lane-place-1), top -31.4 ps (top-place-2); routed lane +22.4 ps at
       SS with extracted wires (lane-route-1); routed top -255.9 ps at SS
       (top-route-1), with flat timing -285.4 ps on the broadcast into the
       lanes; -248 ps register to register in top-route-2, with flat
       timing -285.6 ps (-169.9 ps on the broadcast into lanes 3 and 7).
       Open: the top's routed clock skew (298 ps, then 213 ps) takes most
       of it; in top-route-2 the gated u_active_edges branch arrives 141 ps
       late at SS, and hold buffers for it sit on the critical paths
   * - R11
     - The lanes' clock insertion delay is missing from the clock plan, so
       every boundary pair needs hold buffers.
     - moderate
     - Lane insertion delay is a lane target; the top taps each lane's
       ``clk`` earlier by it.
     - Lane insertion 244 ps at SS after its tree, 238 ps routed. The
       top's tree put every lane's registers within -47 to -22 ps of the
       top's mean arrival at SS after the tree, and -70 to +30 ps once
       routed (top-route-1). Flat hold across the lane boundary at FF:
       +27.2 ps top to lane, +3.3 ps lane to top, no miss (top-route-1);
       inside the top -116.7 ps. In top-route-2: +4.4 ps top to lane,
       +6.8 ps lane to top, no miss; inside the top -108.5 ps. Hold
       buffers: lane 2,327 (lane-route-1), top 6,667 (top-route-1), 7,421
       (top-route-2)
   * - R12
     - Under output back-pressure the crossing rate on two-edge paths
       collapses to about 1.
     - moderate
     - The crossing rate is defined on paths with 16 or more active edges
       a band; below that the output bounds the rate when rows are
       visible, and the lane's accumulator banks when none is
       (specification section 4).
     - ``workload`` (crossings_per_cycle and cycles_per_tile_two_edge)
   * - R13
     - A beat is lost at reset assertion when the binner counts a transfer
       on the edge that resets the loader.
     - minor
     - Superseded by R17: the port registers drop one cycle before the
       logic is reset.
     - ``reset_mid``
   * - R14
     - Lane 0 finishes tile N and sends a row of tile N+1 while lane 7 still
       holds rows of tile N, so the row leaves before N's status beat.
     - serious
     - After a lane's end token the collector takes nothing more from that
       lane until the status beat is written.
     - ``order``
   * - R15
     - A tile start clears visibility and accumulators that the previous
       tile's resolve still uses while the blender stalls.
     - serious
     - Tile start passes through the lane in order and sets visibility at
       the resolve stage; resolve clears a bank as it releases it.
     - ``order``, ``stalls``
   * - R16
     - With a one-bit bank tag, ``full`` from tile N stops tile N+2 when
       tile N+1 is empty and lanes are still busy with tile N.
     - serious
     - A 3-bit tile number on the broadcast and on ``full_tile``, and at
       most four tiles between start and status beat.
     - ``fullstop``
   * - R17
     - ``s_axis_tready`` and ``m_axis_tvalid`` gated by an asynchronous
       reset change inside the neighbours' setup window.
     - serious
     - Reset assertion is synchronized too; the handshake registers drop
       one cycle before the logic is reset.
     - ``reset_mid``, ``reset_min``; port timing of every mode

3 Designers' findings
=====================

The cases that the reviews left open were worked through by the designers.
The following table lists those that changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A lane pops a FIFO entry just before its reset and its credit
       reaches the top after the top left reset, so the top holds 17
       credits and overflows the FIFO.
     - serious
     - The top logic stays in reset for three cycles after the lanes'
       reset begins; minimum reset length 8 cycles.
     - ``reset_min``
   * - D2
     - Two path-bands of the same row follow closely, and the second reads
       visibility before the first has written it.
     - serious
     - Resolve interlocks on the row's visibility write.
     - ``basic``, ``random``
   * - D3
     - Accumulator entries could overflow with many crossings in one row.
     - moderate
     - 22-bit entries, bounded by 24 crossings of at most 65,536 each.
     - By the bound in specification section 3.3
   * - D4
     - The status beat's performance counters depend on stream timing, so
       no model can predict them.
     - minor
     - Counters are not compared; edge_broadcasts is compared where no
       stop occurred.
     - All runs
   * - D5
     - One broadcast register drives the same input of all eight lanes,
       which span 470 um of the spine: flat timing of run top-route-2 read
       -169.9 ps from ``u_broadcast`` into lanes 3 and 7, and the clock
       tree stage of the second floorplan -74.6 ps into lane 7 behind a
       556 ps slew.
     - serious
     - Change under the RTL freeze: ``vr_broadcast`` keeps one copy of its
       108 broadcast registers for each column of lanes (lanes n and
       n + 4), kept apart in synthesis, so that each copy is placed at its
       column. The latency is unchanged, so the full-coverage stop keeps
       its bound of eight cycles.
     - Every bench run; flat timing and top slack of run top-route-4

4 Findings of the floorplan and clock review
============================================

The second floorplan sizes the spine from its horizontal track demand and
gives the top a designed clock. Its review worked the cases in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's 52,909 synthesized cells exceed the bound of 1.5 times
       32,000 that section 8 quoted.
     - serious
     - None needed in the design. The planned size is the synthesized
       figure, 53,000 cells, and the bound is 79,500. Section 8 now says
       so.
     - ``size`` in every top sign-off run
   * - F2
     - The clock root buffer stands in four rows at the foot of the middle
       channel, so that channel is no longer empty.
     - serious
     - Kept. The root buffer at the clk pin is what keeps the port's own
       driver off the 120 um trunk (112 ps and 226 ps of slew at the spine
       in the first pass). The rows took 8.2 x 1.08 um at the die edge
       and left the channel's width and routing as they were. They came to
       hold about 25 repair buffers as well, and were full (top-route-7);
       since top-route-9 there are twenty rows (5.4 um), which also hold
       the reset and test ports' buffers and the launch buffers of the
       nets that climb the channel (specification section 9.2).
     - Floorplan check (channels); clock report (root and trunk)
   * - F3
     - The lanes' insertion delay scales 0.60 from SS to FF and the top's
       register tree about 0.54, so one delay chain cannot level the lanes
       at both corners. Short top-to-lane paths then miss hold at FF by
       up to 30 ps before repair.
     - moderate
     - The chain is chosen for the smaller of the two corners' offsets,
       and hold at the lane inputs is repaired in the top, where the flow
       counts the buffers.
     - Top global route and routed runs: hold at FF, hold buffer count
   * - F4
     - Levelling the top's registers with the lanes delays the blender
       port registers, which leaves little of the 375 ps output budget.
     - moderate
     - None in the plan. The port budgets count from the registers' mean
       clock arrival, so a late tree does not eat the budget. Port
       register skew is judged by sign-off.
     - ``clocks`` and ``slack`` in the top sign-off run
   * - F5
     - The SRAM views are typical only, and a 10% derate may not cover
       the slow corner; each SRAM's clock buffer arrives about 10 ps away
       from its address registers.
     - moderate
     - No change to the derate, which sign-off applies as configured.
       The SRAM clock pins are reported against the top's registers at
       both corners after the tree.
     - Clock report of the top; SRAM paths in the routed timing
   * - F6
     - The track table's worst cut elsewhere (29%) does not lie at the
       keep-out, whose M1 to M4 blockage takes 20 um of the height.
     - minor
     - The script subtracts routing blockages; at the keep-out it counts
       3,467 tracks for 839 nets (24%). The table now lists that cut.
     - ``make track-demand``
   * - F7
     - The 56.2% lane utilization is a routed figure; the placed lane
       reads 53.3%.
     - minor
     - Section 9.1 says that 56% is judged on the routed lane, and on the
       placed lane with the 5.5% growth.
     - Floorplan check on both
   * - F8
     - The split of the static drop between the levels depends on the
       pitch of the M6 straps over the lanes, which the plan did not give.
     - minor
     - Section 11 gives it: 5.4 um.
     - Static drop of both levels, ``make check-drop``
   * - F9
     - The lane's port delays must count from its registers' clock, not
       from its clk pin, or its own runs time the boundary paths wrongly.
     - minor
     - Already so: the lane's SDC and sign-off count port budgets from the
       registers' mean clock arrival.
     - Flat timing across the hierarchy
