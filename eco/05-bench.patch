ECO 1: row_beats compared on every tile, status beat stall run

diff --git a/tb/itapua_vr_tb.sv b/tb/itapua_vr_tb.sv
index 1fd7567eb509a1f1296db011aefe692836f2db5e..805a726c8cc6963f5e5b635dccc84059e64a3b3a 100644
--- a/tb/itapua_vr_tb.sv
+++ b/tb/itapua_vr_tb.sv
@@ -5,6 +5,10 @@
 
 `timescale 1ns / 1ps
 
+`ifndef CASE_DIRECTORY
+`define CASE_DIRECTORY "tests/cases"
+`endif
+
 module itapua_vr_tb;
 
   localparam int     FILE_WORDS  = 65536;
@@ -86,6 +90,7 @@ module itapua_vr_tb;
   logic         check_stream  = 1'b0;
   int unsigned  ready_percent = 100;
   int unsigned  burst_cycles  = 0;
+  logic         hold_ready    = 1'b0;
 
   itapua_vr dut (
     .clk           (clk),
@@ -123,6 +128,7 @@ module itapua_vr_tb;
     .check         (check_stream),
     .ready_percent (ready_percent),
     .burst_cycles  (burst_cycles),
+    .hold          (hold_ready),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tuser  (m_axis_tuser),
     .m_axis_tlast  (m_axis_tlast),
@@ -217,12 +223,12 @@ module itapua_vr_tb;
     int           word;
     int           fd;
 
-    in_path   = {"tests/cases/", name, ".in.hex"};
-    out_path  = {"tests/cases/", name, ".out.hex"};
-    info_path = {"tests/cases/", name, ".info"};
+    in_path   = {`CASE_DIRECTORY, "/", name, ".in.hex"};
+    out_path  = {`CASE_DIRECTORY, "/", name, ".out.hex"};
+    info_path = {`CASE_DIRECTORY, "/", name, ".info"};
 
     if (!file_exists(in_path) || !file_exists(out_path) || !file_exists(info_path)) begin
-      $display("ERROR case %s: missing file under tests/cases", name);
+      $display("ERROR case %s: missing file under %s", name, `CASE_DIRECTORY);
       errors = errors + 1;
       finish_run();
     end
@@ -310,6 +316,12 @@ module itapua_vr_tb;
         errors = errors + 1;
         finish_run();
       end
+      if (int'(tile.status[127:112]) != tile.count) begin
+        $display("ERROR case %s tile %0d: expected status gives row_beats %0d for %0d row beats",
+                 name, index, tile.status[127:112], tile.count);
+        errors = errors + 1;
+        finish_run();
+      end
       if (edge_limit > edges || (!tile.status[8] && edge_limit != edges)) begin
         $display("ERROR case %s tile %0d: edge limit %0d does not fit %0d edges with flag 8 %b",
                  name, index, edge_limit, edges, tile.status[8]);
@@ -347,6 +359,27 @@ module itapua_vr_tb;
   longint unsigned last_status = 0;
   longint unsigned first_input = 0;
   bit              input_seen  = 1'b0;
+  int              tile_rows   = 0;
+  int unsigned     compared    = 0;
+
+  // Row beats since the last status beat as the blender counts them, which
+  // a reset does not clear, and the part of them that a reset cut off
+  int              stream_rows = 0;
+  int              cut_rows    = 0;
+  bit              after_reset = 1'b0;
+  int unsigned     cut_tiles   = 0;
+  int              peak_rows   = 0;
+  bit              reset_moved = 1'b0;
+
+  // Status beat stall
+  bit              stall_status   = 1'b0;
+  bit              holding        = 1'b0;
+  bit              held           = 1'b0;
+  int unsigned     stall_lead     = 0;
+  int unsigned     stall_wait     = 0;
+  int unsigned     held_status    = 0;
+  int unsigned     held_with_rows = 0;
+  longint unsigned held_cycle     = 0;
 
   function automatic string beat_name(input logic [13:0] key);
     return $sformatf("row %0d order %0d half %0d", key[12:8], key[7:0], key[13]);
@@ -371,6 +404,7 @@ module itapua_vr_tb;
     for (int row = 0; row < 32; row++)
       last_order[row] = -1;
     half_open = 1'b0;
+    tile_rows = 0;
   endfunction
 
   function automatic void clear_scoreboard();
@@ -430,6 +464,21 @@ module itapua_vr_tb;
       got_cycle[key] = cycle;
       got_keys.push_back(int'(key));
     end
+
+    tile_rows++;
+    if (stall_status && tile_rows == expected_tiles[0].count)
+      start_stall();
+  endfunction
+
+  // Ready falls after the last row of a tile, or after the status beat
+  // before a tile without rows. It rises once stall_lead cycles have passed
+  // and the status beat has then waited stall_wait cycles at the port, so
+  // rows of the next tile are written behind it meanwhile.
+  function automatic void start_stall();
+    holding    = 1'b1;
+    held       = 1'b1;
+    stall_lead = $urandom_range(200, 20);
+    stall_wait = $urandom_range(300, 50);
   endfunction
 
   // Gap between the two rows of a timed pair
@@ -537,6 +586,31 @@ module itapua_vr_tb;
     if (tile.set_name == "opaque_pair" || tile.set_name == "clear_pair")
       check_pair(tile);
 
+    // row_beats against the rows received and the model
+    if (int'(data[127:112]) != tile_rows || int'(data[127:112]) != tile.count)
+      report($sformatf("%s: row_beats %0d, %0d row beats received, model %0d",
+                       tile_name(tile), data[127:112], tile_rows, tile.count));
+    compared++;
+
+    // The blender cannot see a reset, so it applies one rule at every status
+    // beat: the row beats before the last row_beats of them belong to a tile
+    // that a reset cut, and there are none unless a reset came since the
+    // previous status beat
+    if (stream_rows - int'(data[127:112]) != (after_reset ? cut_rows : 0))
+      report($sformatf("%s: blender counted %0d row beats since the last status beat, row_beats %0d, %0d cut by a reset",
+                       tile_name(tile), stream_rows, data[127:112], after_reset ? cut_rows : 0));
+    if (after_reset && cut_rows != 0)
+      cut_tiles++;
+    after_reset = 1'b0;
+    if (stream_rows > peak_rows)
+      peak_rows = stream_rows;
+
+    if (held) begin
+      held_status++;
+      held_cycle = cycle;
+      held       = 1'b0;
+    end
+
     result.set_name        = tile.set_name;
     result.crossings       = tile.crossings;
     result.pixel_beats     = got_keys.size();
@@ -548,6 +622,8 @@ module itapua_vr_tb;
     last_status = cycle;
 
     clear_tile();
+    if (stall_status && expected_tiles.size() != 0 && expected_tiles[0].count == 0)
+      start_stall();
   endfunction
 
   always @(posedge clk) begin
@@ -563,7 +639,23 @@ module itapua_vr_tb;
         report($sformatf("status bit without tlast, tuser %h data %h", m_axis_tuser, m_axis_tdata));
       else
         take_pixel_beat(m_axis_tdata, m_axis_tuser);
+      if (!m_axis_tlast && held_cycle != 0 && cycle == held_cycle + 1)
+        held_with_rows++;
     end
+
+    if (m_axis_tvalid && m_axis_tready)
+      stream_rows = m_axis_tlast ? 0 : stream_rows + 1;
+    if (!rst_n && m_axis_tvalid)
+      reset_moved = 1'b1;
+
+    // Status beat stall
+    if (holding && stall_lead != 0)
+      stall_lead--;
+    else if (holding && m_axis_tvalid && m_axis_tlast && stall_wait != 0)
+      stall_wait--;
+    else if (holding && m_axis_tvalid && m_axis_tlast)
+      holding = 1'b0;
+    hold_ready <= holding;
   end
 
   // ===========================================================================
@@ -686,6 +778,8 @@ module itapua_vr_tb;
     #(fall_time + low_cycles * period_ps * 0.001 - $realtime);
     if (!s_axis_tvalid)
       report("binner beat not valid when rst_n rises");
+    cut_rows     = stream_rows;
+    after_reset  = 1'b1;
     rst_n        = 1'b1;
     score        = 1'b1;
     check_stream = 1'b1;
@@ -765,6 +859,84 @@ module itapua_vr_tb;
     wait_done();
   endtask
 
+  // Reset while the output buffer is empty between two path-bands, after
+  // some row beats of the tile have left. No beat is withdrawn, so only the
+  // status beat rule shows the blender the cut. A gap that ends before the
+  // ports close moves a beat during the reset, so each new attempt passes
+  // over one more gap of four idle cycles.
+  task automatic reset_between_bands(input string traffic, input string next_case);
+    int quiet;
+    int skipped;
+    int left;
+
+    left = 0;
+    for (int attempt = 0; attempt < 4 && left == 0; attempt++) begin
+      ready_percent = 100;
+      gap_percent   = 0;
+      load_case(traffic);
+      quiet   = 0;
+      skipped = 0;
+      while (expected_tiles.size() != 0) begin
+        @(negedge clk);
+        if (m_axis_tvalid || tile_rows == 0 || tile_rows == expected_tiles[0].count)
+          quiet = 0;
+        else
+          quiet++;
+        if (quiet == 4 && skipped == attempt)
+          break;
+        if (quiet == 4)
+          skipped++;
+      end
+      if (expected_tiles.size() == 0) begin
+        report($sformatf("%s: no output gap inside a tile", traffic));
+        return;
+      end
+
+      #($urandom_range(period_ps / 2 - 20, 20) * 0.001);
+      reset_moved = 1'b0;
+      apply_reset($urandom_range(24, 8), 100, next_case, "");
+      if (!reset_moved)
+        left = cut_rows;
+      wait_done();
+    end
+    if (left == 0)
+      report("no reset between path-bands cut a tile without moving a beat");
+    $display("reset between path-bands, m_axis_tvalid low: %0d row beats of the cut tile had left", left);
+  endtask
+
+  // The largest tile's status beat waits at the port with rows of the next
+  // tile behind it, and a reset withdraws them all. The blender's count then
+  // holds a whole tile more than the next status beat's row_beats.
+  task automatic reset_at_held_status(input string next_case);
+    int whole;
+
+    ready_percent = 100;
+    gap_percent   = 0;
+    stall_status  = 1'b1;
+    load_case("largest");
+    load_case("basic");
+    while (!(holding && stall_lead == 0 && m_axis_tvalid && m_axis_tlast))
+      @(negedge clk);
+    stall_status = 1'b0;
+    stall_wait   = 100000;
+    repeat ($urandom_range(200, 50))
+      @(posedge clk);
+    whole = tile_rows;
+
+    random_offset();
+    apply_reset($urandom_range(24, 8), 100, next_case, "");
+    holding = 1'b0;
+    held    = 1'b0;
+    if (cut_rows != whole || whole != 16384)
+      report($sformatf("reset at a held status beat: %0d row beats cut, %0d of the tile received before it",
+                       cut_rows, whole));
+    wait_done();
+    if (peak_rows <= 16384)
+      report($sformatf("blender count reached %0d, a whole tile past 16,384 expected", peak_rows));
+    $display("reset at a held status beat: %0d row beats of the tile cut, blender count %0d at the next status beat",
+             cut_rows, peak_rows);
+  endtask
+
   // Minimum reset in random traffic
   task automatic reset_minimum(input string next_case);
     ready_percent = 60;
@@ -890,7 +1062,7 @@ module itapua_vr_tb;
     $display("test %s, seed %0d", test, seed);
 
     case (test)
-      "basic", "errors", "fullstop", "banks", "order", "workload", "backlog": begin
+      "basic", "errors", "fullstop", "banks", "order", "workload", "backlog", "counts": begin
         gap_percent   = 0;
         ready_percent = 100;
       end
@@ -926,6 +1098,7 @@ module itapua_vr_tb;
       "random":   apply_reset(12, ready_percent, "random_b", "");
       "workload": apply_reset(12, ready_percent, "workload", "");
       "backlog":  apply_reset(12, ready_percent, "backlog", "");
+      "counts":   apply_reset(12, ready_percent, "largest", "");
       default:    apply_reset(12, ready_percent, "basic", "");
     endcase
     start_cycle = cycle;
@@ -935,11 +1108,29 @@ module itapua_vr_tb;
     if (test == "basic")
       send_tiles_apart("interlock");
 
+    // status beats held with rows of the next tile behind them
+    if (test == "counts") begin
+      int tiles;
+
+      stall_status = 1'b1;
+      load_case("basic");
+      load_case("empty");
+      tiles = expected_tiles.size();
+      wait_done();
+      stall_status = 1'b0;
+      if (held_status != tiles || held_with_rows == 0)
+        report($sformatf("%0d of %0d status beats held, %0d of them with a row of the next tile behind",
+                         held_status, tiles, held_with_rows));
+      $display("status beats held: %0d, with a row of the next tile behind: %0d", held_status, held_with_rows);
+      reset_at_held_status("largest");
+    end
+
     // reset runs
     if (test == "reset_mid") begin
       reset_when_stalled("random_b", "basic");
       reset_in_transfer("random_a");
       reset_when_stalled("workload", "rules");
+      reset_between_bands("workload", "basic");
     end
     if (test == "reset_min") begin
       reset_minimum("fullstop");
@@ -956,6 +1147,10 @@ module itapua_vr_tb;
     // nothing may follow the last tile
     repeat (200)
       @(posedge clk);
+    if (test == "reset_mid" && cut_tiles == 0)
+      report("no reset of the run cut a tile");
+    $display("row_beats compared on %0d tiles, %0d of them after a reset that cut a tile, blender count up to %0d",
+             compared, cut_tiles, peak_rows);
     $display("FIGURE cycles %0d", cycle - start_cycle);
     if (test == "workload")
       print_figures();
diff --git a/tb/vr_tb_blender.sv b/tb/vr_tb_blender.sv
index 73b062a67a21944e125ff01f490492641134075b..846365a4466fc864af0a050b47b4d88105680a54 100644
--- a/tb/vr_tb_blender.sv
+++ b/tb/vr_tb_blender.sv
@@ -11,6 +11,7 @@ module vr_tb_blender (
   input  logic            check,
   input  int unsigned     ready_percent,
   input  int unsigned     burst_cycles,
+  input  logic            hold,
   input  logic [127:0]    m_axis_tdata,
   input  logic [15:0]     m_axis_tuser,
   input  logic            m_axis_tlast,
@@ -22,13 +23,16 @@ module vr_tb_blender (
   int unsigned  burst_left;
   logic         waiting;
   logic [144:0] waiting_beat;
+  logic         pattern_ready;
+
+  assign m_axis_tready = pattern_ready && !hold;
 
   initial begin
     errors        = 0;
     burst_left    = 0;
     waiting       = 1'b0;
     waiting_beat  = '0;
-    m_axis_tready = 1'b0;
+    pattern_ready = 1'b0;
   end
 
   // ===========================================================================
@@ -58,19 +62,20 @@ module vr_tb_blender (
   // ===========================================================================
 
   // With burst_cycles set, ready alternates between stalls and open windows
-  // of random length, which lets the lanes drain unevenly.
+  // of random length, which lets the lanes drain unevenly. hold forces ready
+  // low over any pattern.
   always @(posedge clk) begin
     if (burst_cycles != 0) begin
       if (burst_left == 0) begin
-        m_axis_tready <= !m_axis_tready;
+        pattern_ready <= !pattern_ready;
         burst_left = $urandom_range(burst_cycles, 1);
       end else begin
         burst_left = burst_left - 1;
       end
     end else if (ready_percent >= 100) begin
-      m_axis_tready <= 1'b1;
+      pattern_ready <= 1'b1;
     end else begin
-      m_axis_tready <= ($urandom_range(99, 0) < ready_percent);
+      pattern_ready <= ($urandom_range(99, 0) < ready_percent);
     end
   end
 
