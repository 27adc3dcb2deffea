ECO 1: status beat field row_beats in the specification and interface

diff --git a/doc/design_review.rst b/doc/design_review.rst
index fac759bb4c800398afaceb5030167a1806aeb2b3..accd498ea5415a659d0c747f99d9e04c69139fcc 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -14,7 +14,9 @@ plan. R14 to R17 come from a second reading of the plan. D1 onward are the
 designers' own, from the cases that the reviews did not reach. F1 to F9
 come from the review of the second floorplan and the designed top clock
 (specification sections 9 and 10), which was given the requirements and
-those sections only.
+those sections only. E1 to E4 come from the review of ECO 1, given its
+plan (specification sections 2.3 and 13 and the interface document's
+stream rules).
 
 2 Findings of the plan reviews
 ==============================
@@ -312,3 +314,70 @@ following table.
      - Already so: the lane's SDC and sign-off count port budgets from the
        registers' mean clock arrival.
      - Flat timing across the hierarchy
+
+5 Findings of the ECO 1 review
+==============================
+
+ECO 1 puts ``row_beats`` into status beat bits [127:112] (specification
+section 13). The review worked through it a tile with no visible row, the
+largest count (16,384, which is 0x4000 and fits 15 bits), a reset of the
+minimum length in mid-tile, a blender stall at the status beat, tiles in
+flight, the full-coverage stop and flags 0 to 6, and found the plan to hold
+in each. The faults that it found are listed in the following table.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 6 38 9 27 20
+
+   * - ID
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - E1
+     - Section 13 signs the ECO off on the patched copy only. It gives no
+       step on the routed database for the 15 new flip-flops, the
+       incrementer and the status data merge, and puts the flip-flops on no
+       scan chain, though full scan is required. A database rebuilt from
+       the patched RTL would be a new design, not an ECO.
+     - moderate
+     - Section 13.4: a script on the released final database inserts the
+       synthesized cells at the collector without moving any existing
+       cell, stitches the flip-flops into a chain, routes and repairs
+       incrementally. The ECO's sign-off gains a ``[frozen]`` table from
+       the released database, equivalence with the patched RTL's
+       synthesis and its own targets.
+     - Not yet run: sign-off of the ECO database and the scan shift check
+       on it
+   * - E2
+     - Six row beats of tile A have left and ``m_axis_tvalid`` is low,
+       because the output buffer is empty between two path-bands, when a
+       reset comes. No beat is withdrawn, so the rule given only for a
+       reset while ``m_axis_tvalid`` is high does not apply, yet the
+       blender must discard the six beats without seeing the reset.
+     - minor
+     - Interface section 2 gives the rule for every status beat. The tile
+       is the last ``row_beats`` row beats, and any earlier row beats since
+       the previous status beat belong to a cut tile.
+     - ``reset_mid`` (reset with ``m_axis_tvalid`` low between
+       path-bands); the rule is checked at every status beat of every run
+   * - E3
+     - The blender's count has no stated bound. With the blender stalled
+       after all 16,384 row beats of tile A, a reset withdraws A's status
+       beat, and a next tile of 16,384 beats takes the count to 32,768
+       before its status beat. Repeated resets make it unbounded.
+     - minor
+     - Interface section 2 states that the count is unbounded, and that a
+       ring of the last 16,384 row beats and a saturating count are enough.
+     - ``counts`` (held status beat of the ``largest`` case withdrawn by a
+       reset, count 32,768 with a whole tile cut)
+   * - E4
+     - Section 2.3 calls ``row_beats`` exact for every tile, but ``rst_n``
+       may fall at any time. A pulse of two cycles can let a half-row of
+       the cut tile be written and counted after the top logic leaves
+       reset, since the lanes enter reset two cycles later.
+     - minor
+     - Section 2.3: exact for resets of at least the minimum length, which
+       section 6 already requires to clear the block.
+     - ``reset_min`` (resets of the minimum length); shorter pulses are
+       not judged
diff --git a/doc/interface.rst b/doc/interface.rst
index 1f46c535eaf90e0239a769f59035b06c6455818d..b4b40466eb4e1f5db51c92a4a596ebbab5b09d65 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -61,7 +61,23 @@ transfer or, for a beat that waited over a swap, in the cycle after the swap.
 
 ``m_axis_tvalid`` is high while the output buffer holds a beat. The beats of
 one tile leave in the order of section 3.6 of the specification, and the
-status beat ends every tile, even one with no visible row.
+status beat ends every tile, even one with no visible row. Its ``row_beats``
+field gives the number of row beats of the tile that left before it.
+
+A reset discards the tile in progress, whose status beat is then never sent.
+Row beats of that tile may already have left even when no beat is waiting at
+the reset, since ``m_axis_tvalid`` is low whenever the output buffer runs
+empty (between two path-bands, for example). The blender cannot see the
+reset, so it applies one rule at every status beat. The tile is the last
+``row_beats`` row beats before the status beat, and any earlier row beats
+since the previous status beat belong to a tile that a reset cut and must be
+discarded.
+
+The count of row beats since the previous status beat has no bound. A reset
+that withdraws a status beat held by a blender stall leaves the whole tile
+in the count, up to 16,384 beats, and resets can follow one another. Since
+``row_beats`` is at most 16,384, a ring that keeps the last 16,384 row beats
+and a count that saturates above 16,384 are enough to apply the rule.
 
 Where requests meet, the outcomes are as follows.
 
@@ -70,8 +86,9 @@ Case                                    Outcome
 ======================================  ========================================
 Two path records with one order         The first is kept, flag 1
 A beat during reset                     Not accepted, ``s_axis_tready`` is low
-Reset while ``m_axis_tvalid`` is high   The beat is withdrawn at the next edge;
-                                        the blender must discard a partial tile
+Reset while ``m_axis_tvalid`` is high   The beat is withdrawn at the next
+                                        edge, and the blender finds the cut
+                                        tile by the status beat rule above
 Blender stalls                          Lanes stall through credits, no row is
                                         lost, the input stalls once both banks
                                         are busy
diff --git a/doc/specification.rst b/doc/specification.rst
index bc400d7382eac0d349a7a9c2f24fd300417c7939..e5fd5a67f2819e05ab4e0bf8fb4bc4765c23e8d7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -150,12 +150,21 @@ Bits       Field               Meaning
                                summed over the tile, saturating
 [111:96]   tile_cycles         Cycles from the tile's start command to
                                its status beat write, saturating
-[127:112]  reserved            0
+[127:112]  row_beats           Row beats of the tile sent before its
+                               status beat, two for each visible row of
+                               a path
 =========  ==================  ===========================================
 
-The three counters are performance figures. ``edge_broadcasts`` is exact for
-a tile whose flag 8 is clear. The two cycle counters depend on the timing of
-both streams and are not predicted by the reference model.
+``row_beats`` lies between 0 and 16,384 (256 paths of 32 rows). It is exact
+for every tile as long as each reset lasts at least the minimum length of
+section 6. A shorter pulse can let a lane, which enters reset two cycles
+after the top logic, pass a half-row of the cut tile after the top logic has
+left reset, and that half-row is then written and counted. The interface
+document gives the rule by which the blender finds the row beats of a tile
+that a reset cut. The other three counters are performance figures.
+``edge_broadcasts`` is exact for a tile whose flag 8 is clear. The two cycle
+counters depend on the timing of both streams and are not predicted by the
+reference model.
 
 2.4 Status flags
 ----------------
@@ -764,7 +773,8 @@ reason in the design review.
 
 One change has been made under this rule: the broadcast registers are kept
 in one copy for each column of lanes (design review D5, from the flat
-timing of run top-route-2).
+timing of run top-route-2). ECO 1 of section 13 is made after the release,
+on a patched copy of the frozen sources and on the released database.
 
 The first full pass was built on a lane of 112.320 x 136.080 um and a top
 of 484.704 x 324.000 um with a 47.52 um spine. The routed lane held 7,452
@@ -788,3 +798,150 @@ Top    498.528 x 332.640       494.208 x 328.320       165,830.4     162,258.4
 The top's core holds the eight lanes and eight SRAMs (114,106.5 um2 of
 macros) and 8,343.4 um2 of its own cells: 75.6% of the core in sign-off's
 count (release-4; release-2 held 8,418.1 um2 of cells).
+
+13 ECO 1: row beats in the status beat
+======================================
+
+13.1 Change and reason
+----------------------
+
+Bits [127:112] of the status beat, reserved and 0 in the released design,
+carry ``row_beats`` (section 2.3). Every other field and every other beat is
+unchanged. The interface document tells the blender to discard a partial
+tile after a reset, but the released status beat gives it no way to tell a
+whole tile from one that lost beats. A reset in mid-tile leaves the rows
+already sent of the cut tile at the blender, and the next tile's rows and
+status beat follow them.
+
+The frozen RTL, flow and documents stay as released, so that make still
+rebuilds the released database. The change is a set of patches in ``eco/``
+that ``make eco1-sources`` applies to a copy in ``build/eco1/src``. The
+function is signed off on that copy, and the layout on an ECO of the
+released database (section 13.4), both under the top's own limits with
+``signoff/itapua_vr_eco1.toml``.
+
+13.2 Counter
+------------
+
+The counter is a register of its own in ``vr_collector``, given in the
+following table. The lanes and the other units are not changed.
+
+===============  ============================================================
+Item             Value
+===============  ============================================================
+Register         ``row_beats``, 15 bits; bit 127 of the status beat is 0
+Counts           Each row beat written into the output buffer
+                 (``row_write``), at most one a cycle
+Clears           When the status beat is written into the output buffer,
+                 which carries the count before the clear
+Reset            The top logic reset, with the collector and the output
+                 buffer
+Saturation       None, since 16,384 fits in 15 bits
+===============  ============================================================
+
+The count at the collector equals the count at the port for the following
+reasons.
+
+1. The collector takes no row of a later tile before the status beat is
+   written (interface section 3.2), so every row beat written between two
+   status beats belongs to the tile of the second one. A status beat and a
+   row beat are never written in the same cycle.
+2. The output buffer and the output stage keep the order of their beats and
+   lose none, so each counted row leaves on ``m_axis`` before its status
+   beat. Up to four open tiles need no counter each, because their rows
+   reach the collector one tile at a time.
+3. A blender stall holds the status beat in the buffer or at the port with
+   its count already written, while the rows of the next tile are counted
+   afresh behind it.
+4. A reset clears the count together with the buffer, the output queue and
+   the ``m_axis`` registers. The port registers close one cycle before the
+   logic reset, and a withdrawn beat comes before its status beat, so no
+   status beat counts a beat that a reset withdrew.
+5. The full-coverage stop changes no row (section 3.5), so ``row_beats`` is
+   exact for a covered tile too.
+
+13.3 Verification
+-----------------
+
+The reference model writes ``row_beats`` into every expected status beat.
+The testbench compares it on every tile of every run with the row beats
+that it received for the tile and with the model's count. It also counts
+row beats as the blender does, across resets, and applies the interface
+document's rule at every status beat. The ``counts`` run sends the
+``largest`` case, one tile of 256 clear paths that are visible on every row
+(16,384 row beats), and holds ``m_axis_tready`` low around every status
+beat of the ``basic`` and ``empty`` cases. It then lets a reset withdraw
+the held status beat of a second ``largest`` tile, so that the count
+reaches 32,768 at the next status beat with a whole tile to discard. The
+``reset_mid`` run adds a reset while ``m_axis_tvalid`` is low between two
+path-bands, after row beats of the tile have left. The verification
+document gives the checks, and the planted faults that they catch.
+
+13.4 Physical ECO
+-----------------
+
+The layout of ECO 1 is made by a script on the final database of the
+released top (``build/itapua_vr/final/itapua_vr.odb``, as make builds it
+from the frozen sources), so that every cell, wire and clock branch of the
+release stays as sign-off judged it. Rebuilding the top from the patched RTL
+would give a new database, not an ECO. The script runs as a stage after the
+top's final stage, so that ``make signoff`` rebuilds the ECO database too.
+Its steps are given in the following table.
+
+=================  ===========================================================
+Step               Action
+=================  ===========================================================
+New logic          The patched RTL is synthesized with the flow's synthesis
+                   script. The 15 ``row_beats`` registers, their incrementer
+                   and clear, and the gates that merge ``row_beats`` into
+                   bits [126:112] of the output buffer's write data are
+                   copied from that netlist into the database. Register
+                   names follow the RTL. No existing cell is moved, resized
+                   or removed.
+Scan               The registers are inserted as the ``SDFH`` scan twins that
+                   the flow's swap uses, with SE on ``scan_en``. They are
+                   stitched in location order into the top chain that
+                   passes ``status_write``, between two flip-flops on the
+                   same clock leaf, and the chain file is written again.
+Clock              Their clock pins join the existing ungated leaf net of
+                   ``status_write`` and ``row_write``. No clock cell is
+                   added or moved.
+Placement          The new cells are placed at ``vr_collector``, between
+                   ``status_write`` and the write data pins of the output
+                   SRAMs, and legalized with every existing cell locked.
+Routing            The nets whose pins changed are routed again by an
+                   incremental global and detailed route, followed by
+                   antenna repair and fill.
+Repair             On sign-off's parasitics, setup at SS and hold at FF are
+                   repaired in func and shift to the flow's margins (10 ps
+                   setup, 12 ps hold), by new buffers and by sizing the new
+                   cells.
+Leakage and Vt     Leakage recovery and the trim stage's Vt moves act on the
+                   new cells and the repair's buffers only.
+=================  ===========================================================
+
+The ECO database is then signed off with ``signoff/itapua_vr_eco1.toml``,
+which gains the entries given in the following table.
+
+=================  ===========================================================
+Entry              Content
+=================  ===========================================================
+``[files]``        The synthesized netlist of the patched RTL, and the ECO
+                   database and its GDS
+``[frozen]``       Start at the released final database. Ports, pins, pin
+                   order, outline, placement and clock tree are kept, with
+                   the 15 new registers listed as the only new sinks of the
+                   clock tree
+Equivalence        The ECO netlist against the synthesized patched RTL, with
+                   scan held off as in the top's configuration
+Top entries        The modes, port budgets, scan, crossing and allow entries
+                   of ``signoff/itapua_vr.toml``
+Own targets        No cell of the start database moved or removed
+                   (``cells_moved`` and ``cells_removed`` 0), and every
+                   limit of the top, the Vt mix included
+=================  ===========================================================
+
+The project's scan shift check (``make check-scan-top``, with
+``SCAN_TOP_DB`` and ``SCAN_TOP_CHAINS`` naming the ECO database and its
+chain file) shifts a pattern through every chain, the longer one included.
+The hand-off views are then built from the ECO database.
diff --git a/doc/top_pipeline.rst b/doc/top_pipeline.rst
index 4db48fe66b33dc6a8def39e9b8fa6c6fa67b5eff..f7545cad3fd7b54e3afe7dbb355372898301b413 100644
--- a/doc/top_pipeline.rst
+++ b/doc/top_pipeline.rst
@@ -234,9 +234,12 @@ Field                   Count
 ``tile_cycles``         Cycles from the cycle in which the tile start is on
                         ``bc_valid`` to the cycle in which the status beat is
                         taken into the buffer
+``row_beats``           Row beats written into the buffer since the previous
+                        status beat, held in ``vr_collector``
 ======================  ======================================================
 
-All three saturate at 65,535.
+The first three are held per open tile in ``vr_tile_status`` and saturate at
+65,535. ``row_beats`` needs no saturation (specification section 13).
 
 7 Reset sequence
 ================
diff --git a/doc/verification.rst b/doc/verification.rst
index 5ae588ddc2b35fa236d8228f68ef8b96ef581846..d28304a2f55b433b9c6643822a563c7fa7907e9c 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -47,8 +47,9 @@ Bits       Field
 Within a tile the model lists rows by path order, then row, then half. The
 bench compares each tile's beats as a set, and checks the ordering rules of
 section 3.6 of the specification separately. In a status beat the bench
-compares bits [79:0] exactly, except bits [79:64] of a tile with flag 8 set,
-and does not compare bits [111:80], which are timing-dependent.
+compares bits [79:0] and [127:112] exactly, except bits [79:64] of a tile
+with flag 8 set, and does not compare bits [111:80], which are
+timing-dependent.
 
 The generator leaves out any tile in which an active edge overflow would
 occur after the tile is fully covered, since flag 5 of such a tile depends on
@@ -283,6 +284,58 @@ always ready. Sign-off's goals judge the two rates against their targets in
 section 4 of the specification, so a rate below its target fails sign-off,
 while the run still gives its activity to the power check.
 
+3.8 Row beats
+-------------
+
+Every status beat's ``row_beats`` (specification section 13) is compared
+with the row beats that the bench received for the tile, duplicates
+included, and with the model's count, and each run prints the number of
+tiles compared. The bench also counts the row beats since the last status
+beat as the blender does, across resets, and applies the rule of the
+interface document at every status beat. The count less ``row_beats`` must
+be 0, or after a reset the row beats that had arrived of the tile that the
+reset cut. Each run prints the largest count seen at a status beat.
+
+The ``counts`` run checks the two ends of the range and the output stall.
+It sends the ``largest`` case (one tile of 256 clear rectangles over all 32
+rows, 512 edges, 16,384 row beats), and then the ``basic`` and ``empty``
+cases with the blender stalled around each status beat. ``m_axis_tready``
+falls after the last row of a tile, or after the previous status beat when
+the tile has no row, stays low for 20 to 200 cycles, and then for 50 to 300
+more cycles with the status beat waiting at the port. The run fails unless
+every status beat was held and at least one was followed in the next cycle
+by a row of the next tile, which shows that rows of the next tile were
+written behind it.
+
+The ``counts`` run then sends ``largest`` and ``basic`` with the same stall,
+and resets the design 50 to 200 cycles after the largest tile's status beat
+reached the port. The reset withdraws that status beat and the rows of
+``basic`` written behind it, and ``largest`` follows. The run fails unless
+all 16,384 row beats of the withdrawn tile had arrived and the count reached
+more than 16,384, which in this run is 32,768 with a whole tile to discard.
+
+The ``reset_mid`` run ends with a reset while the output buffer is empty
+between two path-bands. During ``workload``, once some but not all row
+beats of a tile have arrived and ``m_axis_tvalid`` has been low for four
+cycles, the reset falls within the next half cycle, and ``basic`` follows. ``m_axis_tvalid`` must
+stay low for the whole reset, so that no beat is withdrawn. When a gap ends
+too soon, the case is run again from the next gap, up to four times, and the
+run fails if no attempt cut a tile in this way.
+
+Three faults planted in the patched copy must fail the bench
+(``signoff run signoff/itapua_vr_eco1.toml --only faults``, patches in
+``eco/faults``). They are given in the following table.
+
+==========================  ======================================  ===============
+Patch                       Fault                                   Runs that fail
+==========================  ======================================  ===============
+``row_beats_off_by_one``    Count starts at 1 after a status beat   All 12
+``row_beats_saturate``      Count stops at 16,383                   ``counts``
+``row_beats_no_reset``      Count kept through a reset              ``reset_mid``,
+                                                                    ``reset_min``,
+                                                                    ``counts``
+==========================  ======================================  ===============
+
 4 Checks beyond sign-off
 ========================
 
