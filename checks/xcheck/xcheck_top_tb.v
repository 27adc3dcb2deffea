// -----------------------------------------------------------------------------
// xcheck_top_tb.v
// Four-state reset check of the top level
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam WORDS        = 65536;
  localparam RESET_CYCLES = 8;
  localparam IDLE_CYCLES  = 32;
  localparam DRAIN_CYCLES = 3000;
  localparam CYCLE_LIMIT  = 50000;
  localparam SHOW_LIMIT   = 10;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  reg clk   = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  reg  [127:0] s_axis_tdata  = 128'd0;
  reg  [1:0]   s_axis_tuser  = 2'd0;
  reg          s_axis_tlast  = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;

  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b1;

  wire [31:0]  scan_out;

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

  // ===========================================================================
  // Control output check
  // ===========================================================================

  // Outputs are sampled on the falling edge, half a cycle after the edge
  // that launched them
  wire [50:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out};

  // Control outputs of the eight lanes as the top sees them
  wire [55:0] lane_control = {dut.lane_bc_credit, dut.lane_out_valid, dut.lane_out_end,
                              dut.lane_full, dut.lane_full_tile};

  integer failures   = 0;
  integer checked    = 0;
  integer known_from = -1;
  reg     released   = 1'b0;

  task show;
    input [8*16-1:0] name;
    input [127:0]    value;
    begin
      if (failures < SHOW_LIMIT)
        $display("XCHECK cycle %0d: %0s = %0h", cycle, name, value);
      failures = failures + 1;
    end
  endtask

  always @(negedge clk) begin
    if (^control === 1'bx) begin
      known_from = -1;
    end else if (known_from < 0) begin
      known_from = cycle;
    end

    if (released) begin
      checked = checked + 1;
      if (^s_axis_tready === 1'bx) show("s_axis_tready", s_axis_tready);
      if (^m_axis_tvalid === 1'bx) show("m_axis_tvalid", m_axis_tvalid);
      if (^m_axis_tlast === 1'bx)  show("m_axis_tlast", m_axis_tlast);
      if (^m_axis_tuser === 1'bx)  show("m_axis_tuser", m_axis_tuser);
      if (^scan_out === 1'bx)      show("scan_out", scan_out);
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx)
        show("m_axis_tdata", m_axis_tdata);
      if (^lane_control === 1'bx)
        show("lane outputs", lane_control);
    end
  end

  // ===========================================================================
  // Lane command record
  // ===========================================================================

  // The broadcast commands are kept for the lane run, in binary so that the
  // unknown bits of fields unused by a command kind stay exact. The top
  // keeps one copy of the broadcast registers per lane column; lane 0's
  // column is recorded, as lane 0 receives it.
  integer record_file = 0;
  integer recorded    = 0;

  always @(posedge clk) begin
    if (record_file != 0 && released && dut.bc_valid[0] === 1'b1) begin
      $fdisplay(record_file, "%b", {1'b0, dut.bc_kind[1:0], dut.bc_band[1:0], dut.bc_tile[2:0],
                                    dut.bc_order[7:0], dut.bc_fill[0], dut.bc_opaque[0],
                                    dut.bc_x[23:0], dut.bc_slope[18:0], dut.bc_inverse[19:0],
                                    dut.bc_y0[11:0], dut.bc_y1[11:0], dut.bc_winding[0]});
      recorded = recorded + 1;
    end
  end

  // ===========================================================================
  // Blender
  // ===========================================================================

  // Ready drops one cycle in three, so the output path also runs with its
  // clock gates closed
  integer beats_out = 0;
  integer tiles_out = 0;
  integer last_out  = 0;

  always @(posedge clk) begin
    if (released) begin
      m_axis_tready <= (cycle % 3) != 0;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats_out = beats_out + 1;
        last_out  = cycle;
        if (m_axis_tlast === 1'b1)
          tiles_out = tiles_out + 1;
      end
    end
  end

  // ===========================================================================
  // Binner and run
  // ===========================================================================

  reg [135:0] words [0:WORDS-1];
  reg [8*256-1:0] case_path;
  reg [8*256-1:0] record_path;
  integer input_file;
  integer beats_in = 0;
  integer tiles_in = 0;
  integer word;

  initial begin
    for (word = 0; word < WORDS; word = word + 1)
      words[word] = 136'd0;
    words[0][135] = 1'b1;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("XCHECK FAIL itapua_vr: no +case= input file");
      $finish;
    end
    input_file = $fopen(case_path, "r");
    if (input_file == 0) begin
      $display("XCHECK FAIL itapua_vr: cannot read %0s", case_path);
      $finish;
    end
    $fclose(input_file);
    $readmemh(case_path, words);

    beats_in = 0;
    while (beats_in < WORDS && words[beats_in][135] !== 1'b1) begin
      if (^words[beats_in] === 1'bx) begin
        $display("XCHECK FAIL itapua_vr: word %0d of %0s does not parse", beats_in, case_path);
        $finish;
      end
      if (words[beats_in][130])
        tiles_in = tiles_in + 1;
      beats_in = beats_in + 1;
    end
    if (beats_in == WORDS || tiles_in == 0) begin
      $display("XCHECK FAIL itapua_vr: no end mark or no tile in %0s", case_path);
      $finish;
    end

    if ($value$plusargs("record=%s", record_path)) begin
      record_file = $fopen(record_path, "w");
      if (record_file == 0) begin
        $display("XCHECK FAIL itapua_vr: cannot write %0s", record_path);
        $finish;
      end
    end

    // reset from an unknown state
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    released = 1'b1;
    if (known_from < 0) begin
      $display("XCHECK cycle %0d: control outputs still unknown when rst_n rises", cycle);
      failures = failures + 1;
    end

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // input beats, each held until it is taken
    word = 0;
    while (word < beats_in && cycle < CYCLE_LIMIT) begin
      #0.2;
      s_axis_tdata  = words[word][127:0];
      s_axis_tuser  = words[word][129:128];
      s_axis_tlast  = words[word][130];
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1 && cycle < CYCLE_LIMIT)
        @(posedge clk);
      word = word + 1;
    end
    if (word < beats_in) begin
      $display("XCHECK itapua_vr: input stalled at beat %0d", word);
      failures = failures + 1;
    end
    #0.2;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 128'd0;
    s_axis_tuser  = 2'd0;
    s_axis_tlast  = 1'b0;

    // drain until every tile has left, then idle once more
    last_out = cycle;
    while (tiles_out < tiles_in && cycle - last_out < DRAIN_CYCLES && cycle < CYCLE_LIMIT)
      @(posedge clk);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (record_file != 0) begin
      $fdisplay(record_file, "%b", {1'b1, 105'd0});
      $fclose(record_file);
    end

    if (known_from < 0)
      $display("XCHECK itapua_vr: control outputs unknown at the end of the run");
    else
      $display("XCHECK itapua_vr: control outputs known from cycle %0d, rst_n rose after cycle %0d",
               known_from, RESET_CYCLES);
    $display("XCHECK itapua_vr: %0d cycles checked, %0d beats in, %0d beats and %0d of %0d tiles out, %0d lane commands recorded",
             checked, beats_in, beats_out, tiles_out, tiles_in, recorded);
    if (tiles_out != tiles_in) begin
      $display("XCHECK itapua_vr: %0d of %0d tiles came out", tiles_out, tiles_in);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("XCHECK PASS itapua_vr");
    else
      $display("XCHECK FAIL itapua_vr: %0d failures", failures);
    $finish;
  end

endmodule
