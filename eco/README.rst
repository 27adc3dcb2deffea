=====================================
itapua-vr ECO 1
=====================================

1 Change
========

ECO 1 gives the status beat of every tile the number of row beats of the
tile that left on ``m_axis`` before it, ``row_beats``, in bits [127:112],
which were reserved and 0. With it the blender can tell a whole tile from
one that a reset cut. Every other field and beat is unchanged, and so are
the lanes. Section 13 of the patched specification gives the change, its
reason and the counter.

The frozen sources stay as released. The change is held here as patches
against them, which ``make eco1-sources`` applies to a copy in
``build/eco1/src``. The copy is signed off with
``signoff/itapua_vr_eco1.toml``, whose design description
``designs/itapua_vr_eco1.json`` names the copied files.

2 Patches
=========

The patches are applied in name order with ``patch -p1 --fuzz=0``. A hunk
that fails, needs fuzz or lands at an offset stops the target. The copy is
redone only when the content of a frozen source, a patch or ``eco.mk``
changes. The patches are given in the following table.

=====================  ======================================================
Patch                  Content
=====================  ======================================================
``01-rtl.patch``       ``vr_collector``: the ``row_beats`` register and the
                       status beat's bits [127:112]
``02-doc.patch``       Specification (section 2.3 and a new section 13),
                       interface, top pipeline, verification and design
                       review (D6)
``03-model.patch``     Reference model, its own checks and the case
                       generator with the ``largest`` case
``04-cases.patch``     Expected files regenerated with ``row_beats``, and the
                       ``largest`` case
``05-bench.patch``     The testbench's ``row_beats`` checks, the blender's
                       hold input and the ``counts`` run
=====================  ======================================================

``04-cases.patch`` is the output of the patched generator. On the copy,
``python3 build/eco1/src/model/gen_cases.py DIR`` writes the same files.
The expected files change only in their status beats, and the input and
info files of the released cases do not change.

3 RTL change
============

The change adds one register to ``vr_collector`` and nothing elsewhere. It
is given in the following table.

===============  ============================================================
Item             Value
===============  ============================================================
Register         ``row_beats``, 15 flip-flops, on ``clk``, synchronous reset
Increment        ``row_write``, one row beat into the output buffer
Clear            ``status_write``, the status beat into the output buffer
Status beat      ``{1'b0, row_beats}`` in place of ``16'd0`` in
                 ``status_data``
===============  ============================================================

Synthesized alone with the flow's synthesis script (``flow/scripts/synth.tcl``,
SS views), ``vr_collector`` grows as the following table gives. The mapped
difference also holds ABC's restructuring of the rest of the module. The
generic count (Yosys gates, no mapping) gives the logic itself: 15
flip-flops, 14 XOR and XNOR gates and 45 other gates.

=======================  ==========  ==========  ==========
Figure                   Frozen      ECO 1       Change
=======================  ==========  ==========  ==========
Mapped cells             10,719      10,881      +162
Mapped flip-flops        2,445       2,460       +15
Mapped area (um2)        1,470.86    1,483.31    +12.45
Generic cells            7,321       7,395       +74
=======================  ==========  ==========  ==========

4 Cases worked through the RTL
==============================

The cases that bound the change are given in the following table.

==========================  ==================================================  ================
Case                        Design                                              Bench
==========================  ==================================================  ================
Tile with no visible row    No row is written, so the status beat carries 0     ``empty`` tiles
                            (the count cleared at the previous status beat or   in ``banks``,
                            at reset)                                           ``counts``;
                                                                                ``fullstop``
Largest count, 16,384       256 paths of 32 rows; the 15-bit count reaches      ``counts``
                            0x4000 and cannot wrap
Reset in mid-tile           The reset clears the count with the buffer, queue   ``reset_mid``,
                            and port registers; the cut tile has no status      ``reset_min``
                            beat, and the next one counts only its own rows
Blender stall at the        The count is written with the status beat into      ``counts``,
status beat                 the buffer and cleared there; rows of the next      ``stalls``,
                            tile are counted afresh behind it                   ``order``
==========================  ==================================================  ================

5 Planted faults
================

Two patches in ``faults/`` damage the copy in ``build/eco1/src``, and
``signoff run signoff/itapua_vr_eco1.toml --only faults -j 3`` must find
each caught by the bench. Their failures are given in the following table.

==========================  ===========================  ====================================
Patch                       Runs that fail               First message
==========================  ===========================  ====================================
``row_beats_off_by_one``    All 12                       ``basic tile 1: row_beats 161, 160
                                                         row beats received, model 160``
``row_beats_saturate``      ``counts`` only              ``largest tile 0: row_beats 16383,
                                                         16384 row beats received, model
                                                         16384``
==========================  ===========================  ====================================

The saturating copy passes every released run, because no released case
has more than 512 row beats in a tile.

6 Function sign-off
===================

``make eco1-sources`` followed by ``signoff run signoff/itapua_vr_eco1.toml
--only lock,design,bench,coverage,mutants -j 3`` gives the results in the
following table (SIGNOFF PARTIAL, since the layout checks were not run).

==========  ================================================================
Check       Result
==========  ================================================================
lock        Pass, the top's locked limits included
design      Pass, 14 of 14 items
bench       Pass, 12 runs; workload 8.00 crossings and 16.00 pixels a cycle,
            3,537 cycles, as released
coverage    Lines 100% (1,175 of 1,175), branches 99.3% (556 of 560)
mutants     29 of 30 (96.7%) and 19 of 20 in control logic (95%)
==========  ================================================================

The two survivors are those of the released draw, in the lanes
(``u_lane3`` reset stuck at 0 for ``x4_valid``, ``u_segment.hold`` stuck at
1 for ``x5_left_clip``). The draw holds no mutant in the changed lines. Its
two ``vr_collector`` mutants lie in unchanged logic and are caught. The
planted faults of section 5 and six hand-made changes of the new lines
stand in for it, and each fails the bench, as the following table gives.

============================================  ==================================
Change                                        Runs that fail
============================================  ==================================
Bit 14 of the count held at 0                 ``counts``
Reset of the count removed                    ``reset_mid``, ``reset_min``
Clear at the status beat removed              All 12
Increment on every cycle without a row beat   All 12
Bit 127 of the status beat set                All 12
Increment on half 0 only (rows, not beats)    All 12
============================================  ==================================

The bench compares ``row_beats`` on the number of tiles in the following
table.

=====================  =====  ======================================
Run                    Tiles  Note
=====================  =====  ======================================
``basic``              17     Interlock pairs sent one at a time
``errors``             14
``fullstop``           10
``banks``              7      Three ``empty`` tiles, two with no row
``order``              4
``stalls``             9
``random``             9
``workload``           18
``reset_mid``          15     One tile after a reset that cut a tile
``reset_min``          63     Three after a reset that cut a tile
``backlog``            3
``counts``             8      16,384 row beats, then seven status
                              beats held (four with a row of the next
                              tile behind)
=====================  =====  ======================================
