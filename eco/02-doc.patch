ECO 1: status beat field row_beats in the specification and interface

diff --git a/doc/design_review.rst b/doc/design_review.rst
index af23db2c8e5cfedf87c598c831160e1c88a24ebf..5183de354e79ce5eaa3fab520bd0d49ad2123c62 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -218,6 +218,16 @@ The following table lists those that changed the specification.
        column. The latency is unchanged, so the full-coverage stop keeps
        its bound of eight cycles.
      - Every bench run; flat timing and top slack of run top-route-4
+   * - D6
+     - A reset while rows of a tile are leaving withdraws the tile's status
+       beat. The blender then receives the cut tile's rows, the next tile's
+       rows and its status beat, and cannot tell the partial tile from a
+       whole one.
+     - moderate
+     - ECO 1 after the release: status beat bits [127:112] carry
+       ``row_beats``, counted in ``vr_collector`` (specification section
+       13).
+     - Every bench run compares ``row_beats``; ``counts``, ``reset_mid``
 
 4 Findings of the floorplan and clock review
 ============================================
diff --git a/doc/interface.rst b/doc/interface.rst
index 231c5e8e56ad0bf290e14f84df0c85c305404fa9..e52bff96950a6940ee4cc8ea520971180e84e7c4 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -58,7 +58,8 @@ the last beat of a tile and rises again when the banks swap. The loader takes on
 
 ``m_axis_tvalid`` is high while the output buffer holds a beat. The beats of
 one tile leave in the order of section 3.6 of the specification, and the
-status beat ends every tile, even one with no visible row.
+status beat ends every tile, even one with no visible row. Its ``row_beats``
+field gives the number of row beats of the tile that left before it.
 
 Where requests meet, the outcomes are as follows.
 
@@ -67,8 +68,12 @@ Case                                    Outcome
 ======================================  ========================================
 Two path records with one order         The first is kept, flag 1
 A beat during reset                     Not accepted, ``s_axis_tready`` is low
-Reset while ``m_axis_tvalid`` is high   The beat is withdrawn at the next edge;
-                                        the blender must discard a partial tile
+Reset while ``m_axis_tvalid`` is high   The beat is withdrawn at the next edge.
+                                        The blender must discard a partial
+                                        tile, whose beats it finds as the
+                                        surplus of its count of row beats
+                                        since the last status beat over the
+                                        next status beat's ``row_beats``
 Blender stalls                          Lanes stall through credits, no row is
                                         lost, the input stalls once both banks
                                         are busy
diff --git a/doc/specification.rst b/doc/specification.rst
index 1a8bf67515a96ccd76d364bd660c4cb73bed1ddc..bb02646506629d78312a9a92fba0cc5431a5fa61 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -150,12 +150,18 @@ Bits       Field               Meaning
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
+``row_beats`` is exact for every tile and lies between 0 and 16,384 (256
+paths of 32 rows). A blender that counts the row beats since the previous
+status beat finds a count above ``row_beats`` only after a reset cut the
+tile before, and the surplus beats at the start of the count belong to that
+tile. The other three counters are performance figures. ``edge_broadcasts``
+is exact for a tile whose flag 8 is clear. The two cycle counters depend on
+the timing of both streams and are not predicted by the reference model.
 
 2.4 Status flags
 ----------------
@@ -719,7 +725,8 @@ reason in the design review.
 
 One change has been made under this rule: the broadcast registers are kept
 in one copy for each column of lanes (design review D5, from the flat
-timing of run top-route-2).
+timing of run top-route-2). ECO 1 of section 13 is made after the release,
+on a patched copy of the frozen sources.
 
 The first full pass was built on a lane of 112.320 x 136.080 um and a top
 of 484.704 x 324.000 um with a 47.52 um spine. The routed lane held 7,452
@@ -742,3 +749,76 @@ Top    498.528 x 332.640       494.208 x 328.320       165,830.4     162,258.4
 The top's core holds the eight lanes and eight SRAMs (114,106.5 um2 of
 macros) and 8,418.1 um2 of its own cells: 75.6% of the core in sign-off's
 count (release-2).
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
+that ``make eco1-sources`` applies to a copy in ``build/eco1/src``, and the
+ECO is signed off on that copy under the top's own limits
+(``signoff/itapua_vr_eco1.toml``).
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
+that it received for the tile and with the model's count, and checks the
+first status beat after each reset against its own count across the reset.
+The ``counts`` run sends the ``largest`` case, one tile of 256 clear paths
+that are visible on every row (16,384 row beats), and then holds
+``m_axis_tready`` low around every status beat of the ``basic`` and
+``empty`` cases. The verification document gives the checks, and the
+planted faults that they catch.
diff --git a/doc/top_pipeline.rst b/doc/top_pipeline.rst
index 567afb245995228dd7a2d2c3dd6264fd38223b52..82e4ab75008b2378e455798bf94d5b171a755bfb 100644
--- a/doc/top_pipeline.rst
+++ b/doc/top_pipeline.rst
@@ -229,9 +229,12 @@ Field                   Count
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
index a7a27284c9a3b4d475991e4be4c8d7bbbe09cad5..b413bb570bbb2cf4e503c90153f5115479b99d04 100644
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
@@ -252,6 +253,41 @@ reset, and none failed after it (Verilator, 300 seeds, and the 11 runs from
 30 seeds). None of the four is a fault of the design, and each was seen to
 fail on a planted fault once reset had acted.
 
+3.7 Row beats
+-------------
+
+Every status beat's ``row_beats`` (specification section 13) is compared
+with the row beats that the bench received for the tile, duplicates
+included, and with the model's count, and each run prints the number of
+tiles compared. The bench also counts the row beats since the last status
+beat as a blender would, across resets. At the first status beat after a
+reset this count must equal ``row_beats`` plus the row beats that arrived
+of the tile that the reset cut, and the ``reset_mid`` run fails if none of
+its resets cut a tile.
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
+Two faults planted in the patched copy must fail the bench
+(``signoff run signoff/itapua_vr_eco1.toml --only faults``, patches in
+``eco/faults``). They are given in the following table.
+
+==========================  ======================================  ==========
+Patch                       Fault                                   Runs that
+                                                                    fail
+==========================  ======================================  ==========
+``row_beats_off_by_one``    Count starts at 1 after a status beat   All 12
+``row_beats_saturate``      Count stops at 16,383                   ``counts``
+==========================  ======================================  ==========
+
 4 Checks beyond sign-off
 ========================
 
