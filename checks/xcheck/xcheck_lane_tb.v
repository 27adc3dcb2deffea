// -----------------------------------------------------------------------------
// xcheck_lane_tb.v
// Four-state reset check of the lane partition
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_lane_tb;

  localparam COMMANDS      = 16384;
  localparam RESET_CYCLES  = 8;
  localparam IDLE_CYCLES   = 32;
  localparam DRAIN_CYCLES  = 3000;
  localparam CYCLE_LIMIT   = 50000;
  localparam SHOW_LIMIT    = 10;
  localparam LANE_CREDITS  = 16;
  localparam CREDIT_DELAY  = 3;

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

  reg          bc_valid   = 1'b0;
  reg  [1:0]   bc_kind    = 2'd0;
  reg  [1:0]   bc_band    = 2'd0;
  reg  [2:0]   bc_tile    = 3'd0;
  reg  [7:0]   bc_order   = 8'd0;
  reg          bc_fill    = 1'b0;
  reg          bc_opaque  = 1'b0;
  reg  [23:0]  bc_x       = 24'd0;
  reg  [18:0]  bc_slope   = 19'd0;
  reg  [19:0]  bc_inverse = 20'd0;
  reg  [11:0]  bc_y0      = 12'd0;
  reg  [11:0]  bc_y1      = 12'd0;
  reg          bc_winding = 1'b0;
  wire         bc_credit;

  wire         out_valid;
  wire [127:0] out_data;
  wire [13:0]  out_tag;
  wire         out_end;
  reg          out_credit = 1'b0;

  wire         full;
  wire [2:0]   full_tile;
  wire [3:0]   scan_out;

  vr_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .lane_index (3'd0),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_band    (bc_band),
    .bc_tile    (bc_tile),
    .bc_order   (bc_order),
    .bc_fill    (bc_fill),
    .bc_opaque  (bc_opaque),
    .bc_x       (bc_x),
    .bc_slope   (bc_slope),
    .bc_inverse (bc_inverse),
    .bc_y0      (bc_y0),
    .bc_y1      (bc_y1),
    .bc_winding (bc_winding),
    .bc_credit  (bc_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_end    (out_end),
    .out_credit (out_credit),
    .full       (full),
    .full_tile  (full_tile)
  );

  // ===========================================================================
  // Control output check
  // ===========================================================================

  wire [10:0] control = {bc_credit, out_valid, out_end, full, full_tile, scan_out};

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
      if (^bc_credit === 1'bx) show("bc_credit", bc_credit);
      if (^out_valid === 1'bx) show("out_valid", out_valid);
      if (^out_end === 1'bx)   show("out_end", out_end);
      if (^full === 1'bx)      show("full", full);
      if (^full_tile === 1'bx) show("full_tile", full_tile);
      if (^scan_out === 1'bx)  show("scan_out", scan_out);
      if (out_valid === 1'b1 && ^out_tag === 1'bx)
        show("out_tag", out_tag);
      if (out_valid === 1'b1 && ^out_data === 1'bx)
        show("out_data", out_data);
    end
  end

  // ===========================================================================
  // Collector
  // ===========================================================================

  // Every transfer frees its slot a fixed time later, one credit pulse each
  reg [CREDIT_DELAY-1:0] slot_free = {CREDIT_DELAY{1'b0}};
  integer transfers = 0;
  integer tokens    = 0;
  integer last_out  = 0;

  always @(posedge clk) begin
    if (released) begin
      slot_free  <= {slot_free[CREDIT_DELAY-2:0], out_valid === 1'b1};
      out_credit <= slot_free[CREDIT_DELAY-1];
      if (out_valid === 1'b1) begin
        transfers = transfers + 1;
        last_out  = cycle;
        if (out_end === 1'b1)
          tokens = tokens + 1;
      end
    end
  end

  // ===========================================================================
  // Broadcast and run
  // ===========================================================================

  reg [105:0]     commands [0:COMMANDS-1];
  reg [8*256-1:0] commands_path;
  integer count     = 0;
  integer tile_ends = 0;
  integer credits   = LANE_CREDITS;
  integer input_file;
  integer index;

  // Broadcast credits
  always @(posedge clk) begin
    if (released && bc_credit === 1'b1)
      credits = credits + 1;
  end

  initial begin
    for (index = 0; index < COMMANDS; index = index + 1)
      commands[index] = 106'd0;
    commands[0][105] = 1'b1;

    if (!$value$plusargs("commands=%s", commands_path)) begin
      $display("XCHECK FAIL vr_lane: no +commands= input file");
      $finish;
    end
    input_file = $fopen(commands_path, "r");
    if (input_file == 0) begin
      $display("XCHECK FAIL vr_lane: cannot read %0s", commands_path);
      $finish;
    end
    $fclose(input_file);
    $readmemb(commands_path, commands);

    while (count < COMMANDS && commands[count][105] !== 1'b1) begin
      if (commands[count][105] !== 1'b0 || ^commands[count][104:103] === 1'bx) begin
        $display("XCHECK FAIL vr_lane: command %0d of %0s does not parse", count, commands_path);
        $finish;
      end
      if (commands[count][104:103] == 2'd3)
        tile_ends = tile_ends + 1;
      count = count + 1;
    end
    if (count == COMMANDS || tile_ends == 0) begin
      $display("XCHECK FAIL vr_lane: no end mark or no tile end in %0s", commands_path);
      $finish;
    end

    // reset from an unknown state; rst_n is synchronous from the top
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

    // recorded commands, one a cycle while a credit is held
    index = 0;
    while (index < count && cycle < CYCLE_LIMIT) begin
      while (credits == 0 && cycle < CYCLE_LIMIT) begin
        #0.2 bc_valid = 1'b0;
        @(posedge clk);
      end
      if (credits > 0) begin
        #0.2;
        {bc_kind, bc_band, bc_tile, bc_order, bc_fill, bc_opaque, bc_x, bc_slope,
         bc_inverse, bc_y0, bc_y1, bc_winding} = commands[index][104:0];
        bc_valid = 1'b1;
        credits  = credits - 1;
        index    = index + 1;
        @(posedge clk);
      end
    end
    if (index < count) begin
      $display("XCHECK vr_lane: broadcast stalled at command %0d", index);
      failures = failures + 1;
    end
    #0.2;
    bc_valid = 1'b0;
    {bc_kind, bc_band, bc_tile, bc_order, bc_fill, bc_opaque, bc_x, bc_slope,
     bc_inverse, bc_y0, bc_y1, bc_winding} = 105'd0;

    // drain until every tile end has come back as a token
    last_out = cycle;
    while (tokens < tile_ends && cycle - last_out < DRAIN_CYCLES && cycle < CYCLE_LIMIT)
      @(posedge clk);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (known_from < 0)
      $display("XCHECK vr_lane: control outputs unknown at the end of the run");
    else
      $display("XCHECK vr_lane: control outputs known from cycle %0d, rst_n rose after cycle %0d",
               known_from, RESET_CYCLES);
    $display("XCHECK vr_lane: %0d cycles checked, %0d commands in, %0d transfers and %0d of %0d end tokens out",
             checked, count, transfers, tokens, tile_ends);
    if (tokens != tile_ends) begin
      $display("XCHECK vr_lane: %0d of %0d end tokens came out", tokens, tile_ends);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("XCHECK PASS vr_lane");
    else
      $display("XCHECK FAIL vr_lane: %0d failures", failures);
    $finish;
  end

endmodule
