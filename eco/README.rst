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
``designs/itapua_vr_eco1.json`` names the copied files. The layout is to be
made by a script on the released top's final database (section 7).

The plan was reviewed by one reviewer who had no part in it and was given
only the requirements, the patched specification and the interface. The
four findings (E1 to E4 in section 5 of the patched design review) are fixed in
the patched documents and, for E2 and E3, in two new bench cases.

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
                       review (section 5, E1 to E4)
``03-model.patch``     Reference model, its own checks and the case
                       generator with the ``largest`` case
``04-cases.patch``     Expected files regenerated with ``row_beats``, and the
                       ``largest`` case
``05-bench.patch``     The testbench's ``row_beats`` checks, the blender's
                       status beat rule, the blender's hold input, the
                       ``counts`` run and the two reset cases of the review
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
Stall at the status beat    The count is written with the status beat into      ``counts``,
                            the buffer and cleared there; rows of the next      ``stalls``,
                            tile are counted afresh behind it                   ``order``
Reset between path-bands    ``m_axis_tvalid`` is low and no beat is withdrawn,  ``reset_mid``
                            so the blender finds the cut tile only by the
                            status beat rule (review E2)
Held status beat withdrawn  The whole tile stays in the blender's count, which  ``counts``
                            reaches 32,768 with the next ``largest`` tile
                            (review E3)
Pulse below the minimum     Not exact, since a lane can pass a half-row of the  Not judged
                            cut tile after the top leaves reset (review E4)
==========================  ==================================================  ================

5 Planted faults
================

Three patches in ``faults/`` damage the copy in ``build/eco1/src``, and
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
``row_beats_no_reset``      ``reset_mid``,               ``largest tile 0: row_beats 16386,
                            ``reset_min``, ``counts``    16384 row beats received, model
                                                         16384`` (in ``counts``)
==========================  ===========================  ====================================

The saturating copy passes every released run, because no released case
has more than 512 row beats in a tile. The copy that keeps its count
through a reset is judged by the ``counts`` item, which fails only because
of the new reset at a held status beat. One row of ``basic`` (two row beats) had
been written behind the withdrawn status beat, so the next status beat
reads 16,386.

::

    ERROR cycle 53974: largest tile 0: row_beats 16386, 16384 row beats received, model 16384
    ERROR cycle 53974: largest tile 0: blender counted 32768 row beats since the last status beat, row_beats 16386, 16384 cut by a reset

In ``reset_mid`` the same copy fails at every reset, the new one between
path-bands included.

::

    ERROR cycle 5167: basic tile 0: row_beats 193, 128 row beats received, model 128
    ERROR cycle 5167: basic tile 0: blender counted 192 row beats since the last status beat, row_beats 193, 64 cut by a reset

6 Function sign-off
===================

In a clean checkout of commit e84809e, ``make eco1-sources`` followed by
``signoff run signoff/itapua_vr_eco1.toml --only
lock,design,bench,coverage,faults -j 3`` gives the results in the
following table (SIGNOFF PARTIAL, since the layout checks were not run).

==========  ================================================================
Check       Result
==========  ================================================================
lock        Pass, the top's locked limits included
design      Pass, 14 of 14 items
bench       Pass, 15 of 15 items; workload 6.72 crossings and 15.46 pixels
            a cycle sustained, 3,537 cycles, as released
coverage    Lines 100% (1,175 of 1,175), branches 99.3% (556 of 560)
faults      Pass, 3 of 3 caught
==========  ================================================================

Mutants were not run again. The RTL is the same as in the earlier run, so
the draw is too, and the bench only adds checks and steps after the earlier
ones. That run, with the bench before the review, caught 29 of 30 (96.7%)
and 19 of 20 in control logic (95%). The two survivors are those of the
released draw, in the lanes (``u_lane3`` reset stuck at 0 for
``x4_valid``, ``u_segment.hold`` stuck at 1 for ``x5_left_clip``). The
draw holds no mutant in the changed lines, and its two ``vr_collector``
mutants lie in unchanged logic and are caught. The planted faults of
section 5 and five hand-made changes of the new lines stand in for it. The
changes were run with the bench before the review, and each failed it, as
the following table gives. The sixth, the reset of the count removed, is
now the planted fault ``row_beats_no_reset``.

============================================  ==================================
Change                                        Runs that fail
============================================  ==================================
Bit 14 of the count held at 0                 ``counts``
Clear at the status beat removed              All 12
Increment on every cycle without a row beat   All 12
Bit 127 of the status beat set                All 12
Increment on half 0 only (rows, not beats)    All 12
============================================  ==================================

The bench compares ``row_beats`` and applies the blender's status beat rule
on the number of tiles in the following table, 182 in all. The largest
count that the bench's blender saw at a status beat is given too.

=====================  =====  ==========  ======================================
Run                    Tiles  Count       Note
=====================  =====  ==========  ======================================
``basic``              17     198         Interlock pairs sent one at a time
``errors``             14     512
``fullstop``           10     128
``banks``              7      160         Three ``empty`` tiles, two with no row
``order``              4      16
``stalls``             9      512
``random``             9      296
``workload``           18     256
``reset_mid``          19     512         Two after a reset that cut a tile,
                                          one of them with ``m_axis_tvalid``
                                          low (64 row beats of the cut tile
                                          had left)
``reset_min``          63     512         Three after a reset that cut a tile
``backlog``            3      94
``counts``             9      32,768      16,384 row beats, then seven status
                                          beats held (four with a row of the
                                          next tile behind), then a held
                                          status beat withdrawn by a reset
=====================  =====  ==========  ======================================

7 Physical ECO
==============

Section 13.4 of the patched specification gives the plan: a script on the
released top's final database that inserts the synthesized new cells at
``vr_collector`` without moving or removing any existing cell, puts the 15
new flip-flops on an existing clock leaf and into a nearby scan chain,
routes incrementally and repairs setup and hold at SS and FF, with leakage
recovery and Vt trim on the new cells only. None of it has been run. The
ECO database, its sign-off entries (``[files]``, ``[frozen]`` from the
released database, equivalence with the patched RTL's synthesis, modes,
port budgets, scan, crossings and the ECO's own targets) and the scan shift
check on the longer chain do not exist yet, so gatesim, equiv, frozen,
timing and every layout check of the ECO are unchecked.
