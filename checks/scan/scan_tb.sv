// -----------------------------------------------------------------------------
// scan_tb.sv
// Shift of marked patterns through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES  = 16384;
  localparam int MARGIN      = 256;
  localparam int MARKER_BITS = 16;
  localparam int MIN_COMPARE = 64;

  // =============================================================================
  // Design in shift mode
  // =============================================================================

  // rst_n stays high. Every flip-flop is a scan flip-flop with SE on scan_en,
  // so reset only matters for the functional D path, which shift ignores.
  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  itapua_vr u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0)
  );
`else
  vr_lane u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_index (3'd0),
    .bc_valid   (1'b0),
    .bc_kind    (2'd0),
    .bc_band    (2'd0),
    .bc_tile    (3'd0),
    .bc_order   (8'd0),
    .bc_fill    (1'b0),
    .bc_opaque  (1'b0),
    .bc_x       (24'd0),
    .bc_slope   (19'd0),
    .bc_inverse (20'd0),
    .bc_y0      (12'd0),
    .bc_y1      (12'd0),
    .bc_winding (1'b0),
    .bc_credit  (),
    .out_valid  (),
    .out_data   (),
    .out_tag    (),
    .out_end    (),
    .out_credit (1'b0),
    .full       (),
    .full_tile  ()
  );
`endif

  // =============================================================================
  // Chain table
  // =============================================================================

  int length [CHAINS];
  int cycles;

  task automatic read_table(input string file_name);
    int file;
    int index;
    int value;
    int count;
    bit seen [CHAINS];

    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open chain table %s", file_name);
    end
    count = 0;
    while ($fscanf(file, "%d %d\n", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || seen[index] || value < 1) begin
        $fatal(1, "scan_tb: bad table line %0d %0d", index, value);
      end
      seen[index]   = 1'b1;
      length[index] = value;
      count++;
    end
    if (!$feof(file)) begin
      $fatal(1, "scan_tb: unparsed line after %0d chains in %s", count, file_name);
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan_tb: %0d chains in %s, %0d expected", count, file_name, CHAINS);
    end
  endtask

  // =============================================================================
  // Patterns
  // =============================================================================

  // Each pattern opens with a marker (8'hb4, then the chain index) so that a
  // chain that carries another chain's data is named. Xorshift bits follow.
  bit pattern  [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  task automatic make_patterns();
    logic [31:0] state;
    logic [15:0] marker;
    for (int chain = 0; chain < CHAINS; chain++) begin
      marker = {8'hb4, 8'(chain)};
      state  = 32'h9e37_79b9 * (chain + 1);
      for (int t = 0; t < cycles; t++) begin
        if (t < MARKER_BITS) begin
          pattern[chain][t] = marker[MARKER_BITS - 1 - t];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][t] = state[0];
        end
      end
    end
  endtask

  // =============================================================================
  // Shift
  // =============================================================================

  // 4 ns shift clock. scan_out is sampled late in the low phase, after the
  // lockup latches have passed the last rising edge's data.
  task automatic shift();
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      #1.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
      end
      #0.5 clk = 1'b1;
      #2   clk = 1'b0;
    end
  endtask

  // =============================================================================
  // Compare
  // =============================================================================

  // Mismatches of chain's output against source's pattern delayed by delay
  // cycles and inverted by parity
  function automatic int mismatches(int chain, int source, int delay, bit parity);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (observed[chain][t] != (pattern[source][t - delay] ^ parity)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit agrees(int chain, int source, int delay, bit parity);
    for (int t = delay; t < cycles; t++) begin
      if (observed[chain][t] != (pattern[source][t - delay] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // For a failing chain: the delay and parity at which its output matches
  // its own or another chain's pattern
  function automatic string diagnose(int chain);
    for (int delay = 0; delay <= cycles - MIN_COMPARE; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (agrees(chain, chain, delay, 1'(parity))) begin
          return $sformatf("found length %0d parity %0d", delay, parity);
        end
      end
    end
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay <= cycles - MIN_COMPARE; delay++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (source != chain && agrees(chain, source, delay, 1'(parity))) begin
            return $sformatf("carries chain %0d at length %0d parity %0d", source, delay, parity);
          end
        end
      end
    end
    return "no pattern found";
  endfunction

  initial begin
    string table_file;
    int    longest;
    int    failed;
    int    errors;
    bit    parity;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_tb: no +chains=FILE");
    end
    read_table(table_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: chain of %0d flip-flops exceeds %0d cycles", longest, MAX_CYCLES);
    end

    make_patterns();
    shift();
    $display("Shifted %0d cycles through %0d chains", cycles, CHAINS);

    // Every flip-flop inverts (SDFH has QN only), lockup latches do not
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      parity = 1'(length[chain] % 2);
      errors = mismatches(chain, chain, length[chain], parity);
      if (errors == 0) begin
        $display("CHAIN %2d length %5d parity %0d compared %5d PASS",
                 chain, length[chain], parity, cycles - length[chain]);
      end else begin
        $display("CHAIN %2d length %5d parity %0d compared %5d FAIL %0d mismatches, %s",
                 chain, length[chain], parity, cycles - length[chain], errors, diagnose(chain));
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d of %0d chains", CHAINS, CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan_tb: %0d chains failed", failed);
    end
  end

endmodule
