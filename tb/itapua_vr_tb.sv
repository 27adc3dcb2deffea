// -----------------------------------------------------------------------------
// itapua_vr_tb.sv
// Self-checking testbench of the visibility resolver
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module itapua_vr_tb;

  localparam int     FILE_WORDS  = 65536;
  localparam int     IDLE_LIMIT  = 20000;
  localparam longint CYCLE_LIMIT = 300000;
  localparam int     SHOW_LIMIT  = 12;
  localparam int     ERROR_LIMIT = 500;

  // Cycles from half 0 of a row to half 0 of the next path's row of the same
  // tile row, in the timed pairs of the interlock case
  localparam int     OPAQUE_PAIR_GAP = 12;
  localparam int     CLEAR_PAIR_GAP  = 10;

  // ===========================================================================
  // Clock
  // ===========================================================================

  logic            clk       = 1'b0;
  logic            rst_n     = 1'b0;
  real             period_ns = 0.941;
  int              period_ps = 941;
  longint unsigned cycle     = 0;

  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = (period_ps / 2) * 0.001;
    low_ns    = (period_ps - period_ps / 2) * 0.001;

    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The design's assertions judge its state once reset has acted: from a
  // random initial state (gate-level runs start so) they hold until the
  // power-on reset ends. Later resets leave them on; the design's own
  // checks are qualified by its reset.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  real last_rise = 0.0;

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    last_rise = $realtime;
  end

  // ===========================================================================
  // Design and stream agents
  // ===========================================================================

  logic [127:0] s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  logic [31:0]  scan_out;

  logic         binner_flush  = 1'b1;
  int unsigned  gap_percent   = 0;
  logic         check_stream  = 1'b0;
  int unsigned  ready_percent = 100;
  int unsigned  burst_cycles  = 0;

  itapua_vr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  vr_tb_binner u_binner (
    .clk           (clk),
    .flush         (binner_flush),
    .gap_percent   (gap_percent),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid)
  );

  vr_tb_blender u_blender (
    .clk           (clk),
    .cycle         (cycle),
    .check         (check_stream),
    .ready_percent (ready_percent),
    .burst_cycles  (burst_cycles),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int unsigned errors   = 0;
  int unsigned shown    = 0;
  bit          finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    errors   = errors + u_blender.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void report(input string text);
    errors = errors + 1;
    if (shown < SHOW_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (shown == SHOW_LIMIT)
      $display("ERROR further messages suppressed");
    shown = shown + 1;
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  // ===========================================================================
  // Expected tiles
  // ===========================================================================

  typedef struct {
    string           case_name;
    int              index;
    int              first;
    int              count;
    logic [151:0]    status;
    string           set_name;
    int              crossings;
    int              edge_limit;
  } tile_t;

  typedef struct {
    string           set_name;
    int              crossings;
    int              pixel_beats;
    logic [127:0]    status;
    logic [127:0]    expected_status;
    longint unsigned status_cycle;
    longint unsigned previous_cycle;
  } result_t;

  logic [151:0] expected_beats [$];
  tile_t        expected_tiles [$];
  result_t      results [$];

  logic [130:0] held_beats     [$];

  logic [135:0] input_words  [0:FILE_WORDS-1];
  logic [151:0] output_words [0:FILE_WORDS-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Case loading. Held beats are sent later, one tile at a time.
  task automatic load_case(input string name, input bit hold = 1'b0);
    string        in_path;
    string        out_path;
    string        info_path;
    int           tiles_before;
    int           first;
    int           tile_count;
    int           word;
    int           fd;

    in_path   = {"tests/cases/", name, ".in.hex"};
    out_path  = {"tests/cases/", name, ".out.hex"};
    info_path = {"tests/cases/", name, ".info"};

    if (!file_exists(in_path) || !file_exists(out_path) || !file_exists(info_path)) begin
      $display("ERROR case %s: missing file under tests/cases", name);
      errors = errors + 1;
      finish_run();
    end

    // input beats
    for (int i = 0; i < FILE_WORDS; i++)
      input_words[i] = '0;
    $readmemh(in_path, input_words);
    word = 0;
    while (word < FILE_WORDS && !input_words[word][135]) begin
      if (hold)
        held_beats.push_back(input_words[word][130:0]);
      else
        u_binner.send(input_words[word][130:0]);
      word++;
    end
    if (word == FILE_WORDS) begin
      $display("ERROR case %s: no end mark in %s", name, in_path);
      errors = errors + 1;
      finish_run();
    end

    // expected tiles
    for (int i = 0; i < FILE_WORDS; i++)
      output_words[i] = '0;
    $readmemh(out_path, output_words);
    tiles_before = expected_tiles.size();
    tile_count   = 0;
    first        = expected_beats.size();
    word         = 0;
    while (word < FILE_WORDS && !output_words[word][151]) begin
      if (output_words[word][144]) begin
        tile_t tile;
        tile.case_name = name;
        tile.index     = tile_count;
        tile.first     = first;
        tile.count     = expected_beats.size() - first;
        tile.status    = output_words[word];
        tile.set_name   = "";
        tile.crossings  = 0;
        tile.edge_limit = 0;
        expected_tiles.push_back(tile);
        first = expected_beats.size();
        tile_count++;
      end else begin
        expected_beats.push_back(output_words[word]);
      end
      word++;
    end
    if (word == FILE_WORDS || first != expected_beats.size()) begin
      $display("ERROR case %s: %s does not end with a status beat and an end mark", name, out_path);
      errors = errors + 1;
      finish_run();
    end

    // tile sets and model counts
    fd = $fopen(info_path, "r");
    tile_count = 0;
    while (!$feof(fd)) begin
      string line;
      string set_name;
      int    index;
      int    crossings;
      int    edges;
      int    pixel_beats;
      int    edge_limit;
      int    fields;
      tile_t tile;

      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line == "\n" || line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "tile %d crossings %d edges %d pixel_beats %d set %s edge_limit %d",
                       index, crossings, edges, pixel_beats, set_name, edge_limit);
      if (fields != 6 || index != tile_count || tiles_before + index >= expected_tiles.size()) begin
        $display("ERROR case %s: cannot use line of %s: %s", name, info_path, line);
        errors = errors + 1;
        finish_run();
      end
      tile = expected_tiles[tiles_before + index];
      if (pixel_beats != tile.count || edges != int'(tile.status[79:64])) begin
        $display("ERROR case %s tile %0d: info gives %0d beats and %0d edges, expected file %0d and %0d",
                 name, index, pixel_beats, edges, tile.count, tile.status[79:64]);
        errors = errors + 1;
        finish_run();
      end
      if (edge_limit > edges || (!tile.status[8] && edge_limit != edges)) begin
        $display("ERROR case %s tile %0d: edge limit %0d does not fit %0d edges with flag 8 %b",
                 name, index, edge_limit, edges, tile.status[8]);
        errors = errors + 1;
        finish_run();
      end
      expected_tiles[tiles_before + index].set_name   = set_name;
      expected_tiles[tiles_before + index].crossings  = crossings;
      expected_tiles[tiles_before + index].edge_limit = edge_limit;
      tile_count++;
    end
    $fclose(fd);
    if (tiles_before + tile_count != expected_tiles.size()) begin
      $display("ERROR case %s: %s lists %0d tiles, expected file holds %0d",
               name, info_path, tile_count, expected_tiles.size() - tiles_before);
      errors = errors + 1;
      finish_run();
    end

    $display("case %s: %0d input beats, %0d tiles", name, hold ? held_beats.size() : u_binner.pending(), tile_count);
  endtask

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  logic            score       = 1'b0;
  logic [127:0]    got_data    [0:16383];
  bit              got_valid   [0:16383];
  longint unsigned got_cycle   [0:16383];
  int              got_keys    [$];
  int              last_order  [0:31];
  logic            half_open   = 1'b0;
  logic [12:0]     half_key    = '0;
  longint unsigned last_status = 0;
  longint unsigned first_input = 0;
  bit              input_seen  = 1'b0;

  function automatic string beat_name(input logic [13:0] key);
    return $sformatf("row %0d order %0d half %0d", key[12:8], key[7:0], key[13]);
  endfunction

  function automatic string tile_name(input tile_t tile);
    return $sformatf("%s tile %0d", tile.case_name, tile.index);
  endfunction

  function automatic string pixel_difference(input logic [127:0] expected, input logic [127:0] got);
    for (int i = 0; i < 16; i++)
      if (expected[8*i +: 8] != got[8*i +: 8])
        return $sformatf("first difference at pixel %0d, expected %0d, got %0d",
                         i, expected[8*i +: 8], got[8*i +: 8]);
    return "";
  endfunction

  function automatic void clear_tile();
    foreach (got_keys[i])
      got_valid[got_keys[i]] = 1'b0;
    got_keys.delete();
    for (int row = 0; row < 32; row++)
      last_order[row] = -1;
    half_open = 1'b0;
  endfunction

  function automatic void clear_scoreboard();
    clear_tile();
    expected_beats.delete();
    expected_tiles.delete();
    input_seen = 1'b0;
  endfunction

  initial begin
    for (int i = 0; i < 16384; i++) begin
      got_data[i]  = '0;
      got_valid[i] = 1'b0;
      got_cycle[i] = 0;
    end
    for (int row = 0; row < 32; row++)
      last_order[row] = -1;
  end

  // Pixel beat and ordering rules
  function automatic void take_pixel_beat(input logic [127:0] data, input logic [15:0] user);
    logic [13:0] key;
    string       where;

    key   = user[13:0];
    where = expected_tiles.size() != 0 ? tile_name(expected_tiles[0]) : "after the last tile";

    if (expected_tiles.size() == 0) begin
      report($sformatf("unexpected beat %s after the last tile", beat_name(key)));
      return;
    end
    if (user[15:14] != 2'b00)
      report($sformatf("%s: beat %s has tuser %h", where, beat_name(key), user));

    if (half_open) begin
      if (!key[13] || key[12:0] != half_key)
        report($sformatf("%s: half 1 of %s does not follow its half 0",
                         where, beat_name({1'b0, half_key})));
    end else if (key[13]) begin
      report($sformatf("%s: %s arrives without its half 0", where, beat_name(key)));
    end
    half_open = !key[13];
    half_key  = key[12:0];

    if (!key[13]) begin
      if (int'(key[7:0]) <= last_order[key[12:8]])
        report($sformatf("%s: row %0d order %0d follows order %0d",
                         where, key[12:8], key[7:0], last_order[key[12:8]]));
      last_order[key[12:8]] = int'(key[7:0]);
    end

    if (got_valid[key]) begin
      report($sformatf("%s: beat %s received twice", where, beat_name(key)));
    end else begin
      got_valid[key] = 1'b1;
      got_data[key]  = data;
      got_cycle[key] = cycle;
      got_keys.push_back(int'(key));
    end
  endfunction

  // Gap between the two rows of a timed pair
  function automatic void check_pair(input tile_t tile);
    logic [13:0] first;
    logic [13:0] second;
    int          rows;
    int          expected;
    longint      gap;

    expected = tile.set_name == "opaque_pair" ? OPAQUE_PAIR_GAP : CLEAR_PAIR_GAP;
    first    = '1;
    second   = '1;
    rows     = 0;
    foreach (got_keys[i]) begin
      if (got_keys[i][13] == 1'b0) begin
        if (got_keys[i][7:0] == 8'd0)
          first = 14'(got_keys[i]);
        else
          second = 14'(got_keys[i]);
        rows++;
      end
    end
    if (rows != 2 || first[7:0] != 8'd0 || second[7:0] != 8'd1 || first[12:8] != second[12:8]) begin
      report($sformatf("%s: a timed pair needs rows of orders 0 and 1 on one tile row, got %0d rows",
                       tile_name(tile), rows));
      return;
    end
    if (ready_percent < 100 || gap_percent != 0 || burst_cycles != 0) begin
      report($sformatf("%s: a timed pair needs a binner without gaps and a blender that is always ready",
                       tile_name(tile)));
      return;
    end

    gap = longint'(got_cycle[second]) - longint'(got_cycle[first]);
    if (gap != expected)
      report($sformatf("%s (%s): row %0d of order 1 left %0d cycles after order 0, expected %0d",
                       tile_name(tile), tile.set_name, first[12:8], gap, expected));
  endfunction

  // Tile comparison at the status beat
  function automatic void take_status_beat(input logic [127:0] data, input logic [15:0] user);
    tile_t        tile;
    result_t      result;
    logic [127:0] mask;
    logic [151:0] word;
    logic [13:0]  key;
    int           failures;

    if (expected_tiles.size() == 0) begin
      report($sformatf("unexpected status beat %h after the last tile", data));
      clear_tile();
      return;
    end
    tile     = expected_tiles.pop_front();
    failures = 0;

    if (half_open)
      report($sformatf("%s: status beat follows a lone half 0", tile_name(tile)));

    for (int i = 0; i < tile.count; i++) begin
      word = expected_beats[tile.first + i];
      key  = word[141:128];
      if (!got_valid[key]) begin
        failures++;
        if (failures <= 3)
          report($sformatf("%s: beat %s missing, expected %h", tile_name(tile), beat_name(key), word[127:0]));
      end else begin
        if (got_data[key] != word[127:0]) begin
          failures++;
          if (failures <= 3)
            report($sformatf("%s: beat %s expected %h, got %h, %s", tile_name(tile), beat_name(key),
                             word[127:0], got_data[key], pixel_difference(word[127:0], got_data[key])));
        end
        got_valid[key] = 1'b0;
      end
    end
    foreach (got_keys[i]) begin
      if (got_valid[got_keys[i]]) begin
        failures++;
        if (failures <= 3)
          report($sformatf("%s: unexpected beat %s, got %h", tile_name(tile),
                           beat_name(14'(got_keys[i])), got_data[got_keys[i]]));
      end
    end
    if (failures > 3)
      report($sformatf("%s: %0d beats differ in all", tile_name(tile), failures));

    // Timing counters [111:80] are not predicted, and edge_broadcasts is
    // only exact when the tile did not stop on full coverage.
    mask = {16'hffff, 32'h0, 16'hffff, 64'hffff_ffff_ffff_ffff};
    if (tile.status[8])
      mask[79:64] = 16'h0;
    if (user != tile.status[143:128] || (data & mask) != (tile.status[127:0] & mask))
      report($sformatf("%s: status beat expected tuser %h data %h, got tuser %h data %h (flags %h, tag %h, edges %0d)",
                       tile_name(tile), tile.status[143:128], tile.status[127:0], user, data,
                       data[8:0], data[63:32], data[79:64]));

    // A covered tile must stop its fetch, so its count stays well below the
    // model's, which has no stop
    if (int'(data[79:64]) > tile.edge_limit)
      report($sformatf("%s: %0d edges broadcast, the full-coverage stop allows %0d of the model's %0d",
                       tile_name(tile), data[79:64], tile.edge_limit, tile.status[79:64]));

    if (tile.set_name == "opaque_pair" || tile.set_name == "clear_pair")
      check_pair(tile);

    result.set_name        = tile.set_name;
    result.crossings       = tile.crossings;
    result.pixel_beats     = got_keys.size();
    result.status          = data;
    result.expected_status = tile.status[127:0];
    result.status_cycle    = cycle;
    result.previous_cycle  = results.size() != 0 ? last_status : first_input;
    results.push_back(result);
    last_status = cycle;

    clear_tile();
  endfunction

  always @(posedge clk) begin
    if (score && s_axis_tvalid && s_axis_tready && !input_seen) begin
      input_seen  = 1'b1;
      first_input = cycle;
    end

    if (score && m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast)
        take_status_beat(m_axis_tdata, m_axis_tuser);
      else if (m_axis_tuser[14])
        report($sformatf("status bit without tlast, tuser %h data %h", m_axis_tuser, m_axis_tdata));
      else
        take_pixel_beat(m_axis_tdata, m_axis_tuser);
    end
  end

  // ===========================================================================
  // Ports closed during reset
  // ===========================================================================

  // Two synchronizer edges and one port register edge pass before the ports
  // must close, so the check starts with the values after the third edge.
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 3 && (s_axis_tready || m_axis_tvalid))
        report($sformatf("reset edge %0d: s_axis_tready %b, m_axis_tvalid %b while rst_n is low",
                         reset_edges + 1, s_axis_tready, m_axis_tvalid));
      reset_edges = reset_edges + 1;
    end else begin
      reset_edges = 0;
    end
  end

  always @(s_axis_tready or m_axis_tvalid) begin
    if (!rst_n && reset_edges >= 3 && (s_axis_tready || m_axis_tvalid))
      report($sformatf("s_axis_tready %b, m_axis_tvalid %b rose while rst_n is low",
                       s_axis_tready, m_axis_tvalid));
  end

  // After rst_n rises the ports stay closed through four edges, whatever the
  // reset length. A pulse seen by one edge only closes them at the second,
  // so at the first they may keep an old high but must not rise.
  int   release_edges = 5;
  logic ready_at_rise = 1'b0;
  logic valid_at_rise = 1'b0;

  always @(posedge rst_n) begin
    release_edges = 0;
    ready_at_rise = s_axis_tready;
    valid_at_rise = m_axis_tvalid;
  end

  always @(posedge clk) begin
    if (release_edges < 5)
      release_edges = release_edges + 1;
  end

  always @(negedge clk) begin
    if (release_edges >= 1 && release_edges <= 4) begin
      if ((s_axis_tready && (release_edges > 1 || !ready_at_rise)) ||
          (m_axis_tvalid && (release_edges > 1 || !valid_at_rise)))
        report($sformatf("release edge %0d: s_axis_tready %b, m_axis_tvalid %b, both must stay low to edge 4",
                         release_edges, s_axis_tready, m_axis_tvalid));
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  int idle_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n || (s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready))
      idle_cycles = 0;
    else if (expected_tiles.size() != 0 || u_binner.pending() != 0)
      idle_cycles = idle_cycles + 1;

    if (idle_cycles > IDLE_LIMIT || cycle > CYCLE_LIMIT) begin
      report($sformatf("no progress, %0d input beats and %0d tiles outstanding, s_axis_tready %b, m_axis_tvalid %b",
                       u_binner.pending(), expected_tiles.size(), s_axis_tready, m_axis_tvalid));
      if (expected_tiles.size() != 0)
        $display("waiting for %s with %0d of its %0d beats received",
                 tile_name(expected_tiles[0]), got_keys.size(), expected_tiles[0].count);
      finish_run();
    end
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  real fall_time = 0.0;

  // Random point inside the next cycle
  task automatic random_offset();
    @(posedge clk);
    #($urandom_range(period_ps - 20, 20) * 0.001);
  endtask

  // The first beat after reset is made valid before rst_n rises, so the
  // cycle in which reset ends already offers a transfer.
  task automatic apply_reset(input int low_cycles, input int unsigned ready_after,
                             input string first_case, input string second_case);
    int unsigned saved_gap;

    rst_n        = 1'b0;
    fall_time    = $realtime;
    if (cycle == 0)
      $display("power-on reset for %0d cycles", low_cycles);
    else
      $display("reset at cycle %0d, %0d ps into the cycle, for %0d cycles, s_axis valid %b ready %b, m_axis valid %b ready %b",
               cycle, $rtoi(($realtime - last_rise) * 1000.0 + 0.5), low_cycles,
               s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready);
    score        = 1'b0;
    check_stream = 1'b0;
    saved_gap    = gap_percent;
    gap_percent  = 0;

    repeat (3)
      @(posedge clk);
    @(negedge clk);
    binner_flush = 1'b1;
    @(negedge clk);
    binner_flush  = 1'b0;
    ready_percent = ready_after;
    clear_scoreboard();
    load_case(first_case);
    if (second_case != "")
      load_case(second_case);

    #(fall_time + low_cycles * period_ps * 0.001 - $realtime);
    if (!s_axis_tvalid)
      report("binner beat not valid when rst_n rises");
    rst_n        = 1'b1;
    score        = 1'b1;
    check_stream = 1'b1;
    gap_percent  = saved_gap;
  endtask

  task automatic wait_done();
    while (expected_tiles.size() != 0 || u_binner.pending() != 0)
      @(negedge clk);
  endtask

  // Each tile is sent once the previous tile's status beat has arrived, so
  // its rows meet no traffic of another tile
  task automatic send_tiles_apart(input string name);
    logic [130:0] beat;
    int           tiles_left;

    held_beats.delete();
    load_case(name, 1'b1);
    while (held_beats.size() != 0) begin
      tiles_left = expected_tiles.size();
      do begin
        beat = held_beats.pop_front();
        u_binner.send(beat);
      end while (!beat[130] && held_beats.size() != 0);
      while (expected_tiles.size() == tiles_left)
        @(negedge clk);
    end
    wait_done();
  endtask

  // Reset with both streams stalled
  task automatic reset_when_stalled(input string traffic, input string next_case);
    int stalled;
    int waited;

    ready_percent = 0;
    gap_percent   = 0;
    load_case(traffic);
    stalled = 0;
    waited  = 0;
    while (stalled < 64 && waited < 6000) begin
      @(posedge clk);
      stalled = (s_axis_tvalid && !s_axis_tready) ? stalled + 1 : 0;
      waited++;
    end
    if (stalled < 64)
      report("input did not stall with m_axis_tready held low");
    repeat ($urandom_range(200, 0))
      @(posedge clk);
    if (!m_axis_tvalid)
      report("no output beat waiting when reset is asserted");

    random_offset();
    apply_reset($urandom_range(24, 8), 100, next_case, "");
    wait_done();
  endtask

  // Reset during transfers on both streams
  task automatic reset_in_transfer(input string traffic);
    int tries;

    ready_percent = 100;
    gap_percent   = 0;
    load_case(traffic);
    repeat ($urandom_range(400, 50))
      @(posedge clk);
    tries = 0;
    do begin
      random_offset();
      tries++;
    end while (!(s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready) && tries < 5000);
    if (tries == 5000)
      report("no cycle with a transfer on both streams");

    apply_reset($urandom_range(24, 8), 100, "basic", "");
    wait_done();
  endtask

  // Minimum reset in random traffic
  task automatic reset_minimum(input string next_case);
    ready_percent = 60;
    gap_percent   = 25;
    load_case("random_b");
    repeat ($urandom_range(1500, 20))
      @(posedge clk);

    random_offset();
    apply_reset(8, ready_percent, next_case, "");
    wait_done();
  endtask

  // Short rst_n pulse, then a full reset. The pulse falls while the design
  // is idle or in the first cycles of a tile's input, never with a row in
  // flight, because a lane and the collector can then be left out of step.
  task automatic reset_pulse(input int low_cycles, input bit with_input, input string next_case);
    ready_percent = 100;
    gap_percent   = 0;
    if (with_input) begin
      load_case("basic");
      repeat ($urandom_range(4, 0))
        @(posedge clk);
    end else begin
      repeat ($urandom_range(40, 1))
        @(posedge clk);
    end

    random_offset();
    score        = 1'b0;
    check_stream = 1'b0;
    $display("rst_n pulse at cycle %0d, %0d ps into the cycle, for %0d cycles, s_axis ready %b, m_axis valid %b",
             cycle, $rtoi(($realtime - last_rise) * 1000.0 + 0.5), low_cycles, s_axis_tready, m_axis_tvalid);
    rst_n = 1'b0;
    #(low_cycles * period_ps * 0.001);
    rst_n = 1'b1;
    repeat ($urandom_range(8, 1))
      @(posedge clk);

    random_offset();
    apply_reset(8, 100, next_case, "");
    wait_done();
  endtask

  // ===========================================================================
  // Throughput figures
  // ===========================================================================

  // Sustained rate of a tile set. The tiles after the first are counted over
  // the cycles from the first tile's status beat to the last one's, which
  // include turnarounds, status beats and gaps between tiles.
  function automatic real sustained_rate(input string set_name, input bit pixels);
    int     first = -1;
    int     last  = -1;
    longint count = 0;

    foreach (results[i]) begin
      if (results[i].set_name != set_name)
        continue;
      if (first < 0) begin
        first = i;
      end else begin
        if (last != i - 1)
          report($sformatf("workload: the %s tiles are not sent back to back", set_name));
        count = count + (pixels ? 16 * results[i].pixel_beats : results[i].crossings);
      end
      last = i;
    end

    if (last <= first) begin
      report($sformatf("workload lacks two tiles of the %s set", set_name));
      return 0.0;
    end
    return real'(count) / real'(results[last].status_cycle - results[first].status_cycle);
  endfunction

  function automatic void print_figures();
    real    crossing_rate;
    real    pixel_rate;
    longint tile_cycles    = 0;
    int     two_edge_tiles = 0;

    foreach (results[i]) begin
      if (results[i].set_name == "crossings") begin
        if (results[i].status[79:64] != results[i].expected_status[79:64])
          report($sformatf("workload tile %0d: edge_broadcasts %0d, model %0d",
                           i, results[i].status[79:64], results[i].expected_status[79:64]));
        if (results[i].status[95:80] == 16'h0 || results[i].status[95:80] == 16'hffff)
          report($sformatf("workload tile %0d: broadcast_cycles %0d out of range", i, results[i].status[95:80]));
      end
      if (results[i].set_name == "twoedge") begin
        tile_cycles = tile_cycles + results[i].status_cycle - results[i].previous_cycle;
        two_edge_tiles++;
      end
    end
    if (ready_percent < 100 || gap_percent != 0 || burst_cycles != 0)
      report("workload: sustained rates need a binner without gaps and a blender that is always ready");

    crossing_rate = sustained_rate("crossings", 1'b0);
    pixel_rate    = sustained_rate("pixels", 1'b1);
    $display("FIGURE crossings_per_cycle %0.2f", crossing_rate);
    $display("FIGURE pixels_per_cycle %0.2f", pixel_rate);
    if (two_edge_tiles != 0)
      $display("FIGURE cycles_per_tile_two_edge %0.2f", real'(tile_cycles) / real'(two_edge_tiles));
    else
      report("workload lacks a tile of the twoedge set");
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  initial begin
    string           test;
    int unsigned     seed;
    longint unsigned start_cycle;

    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);

    case (test)
      "basic", "errors", "fullstop", "banks", "order", "workload", "backlog": begin
        gap_percent   = 0;
        ready_percent = 100;
      end
      "stalls": begin
        gap_percent   = 30;
        ready_percent = 50;
      end
      "random": begin
        gap_percent   = 0;
        ready_percent = 70;
      end
      "reset_mid", "reset_min": begin
        gap_percent   = 10;
        ready_percent = 80;
      end
      default: begin
        $display("ERROR unknown test %s", test);
        errors = errors + 1;
        finish_run();
      end
    endcase
    if (test == "order")
      burst_cycles = 48;

    // power-on reset, then the run's first cases
    case (test)
      "basic":    apply_reset(12, ready_percent, "basic", "widths");
      "errors":   apply_reset(12, ready_percent, "errors", "paths");
      "fullstop": apply_reset(12, ready_percent, "fullstop", "");
      "banks":    apply_reset(12, ready_percent, "banks", "empty");
      "order":    apply_reset(12, ready_percent, "order", "");
      "stalls":   apply_reset(12, ready_percent, "random_a", "rules");
      "random":   apply_reset(12, ready_percent, "random_b", "");
      "workload": apply_reset(12, ready_percent, "workload", "");
      "backlog":  apply_reset(12, ready_percent, "backlog", "");
      default:    apply_reset(12, ready_percent, "basic", "");
    endcase
    start_cycle = cycle;
    wait_done();

    // same-row interlock, timed
    if (test == "basic")
      send_tiles_apart("interlock");

    // reset runs
    if (test == "reset_mid") begin
      reset_when_stalled("random_b", "basic");
      reset_in_transfer("random_a");
      reset_when_stalled("workload", "rules");
    end
    if (test == "reset_min") begin
      reset_minimum("fullstop");
      reset_minimum("errors");
      reset_minimum("banks");
      reset_minimum("basic");
      reset_pulse(1, 1'b1, "rules");
      reset_pulse(2, 1'b1, "widths");
      reset_pulse(1, 1'b0, "basic");
      reset_pulse(1, 1'b1, "fullstop");
      reset_pulse(2, 1'b0, "empty");
    end

    // nothing may follow the last tile
    repeat (200)
      @(posedge clk);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (test == "workload")
      print_figures();
    finish_run();
  end

endmodule
