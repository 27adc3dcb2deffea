// -----------------------------------------------------------------------------
// vr_lane_fifo.v
// Broadcast input FIFO with credit return
// -----------------------------------------------------------------------------

module vr_lane_fifo #(
  parameter WIDTH = 90
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty,
  output reg              credit
);

  localparam DEPTH = 16;

  reg  [3:0]             write_ptr;
  reg  [3:0]             read_ptr;
  reg  [4:0]             count;
  wire [DEPTH*WIDTH-1:0] entries;

  // =============================================================================
  // Entry storage
  // =============================================================================

  // Each entry has its own gate, so a push clocks one entry only
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire            gated_clk;
      reg [WIDTH-1:0] data;

      vr_clock_gate u_gate (
        .clk       (clk),
        .enable    ((push && write_ptr == i) || reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= push_data;
      end

      assign entries[i*WIDTH +: WIDTH] = data;
    end
  endgenerate

  assign head  = entries[read_ptr*WIDTH +: WIDTH];
  assign empty = (count == 5'd0);

  // =============================================================================
  // Pointers and credit
  // =============================================================================

  always @(posedge clk) begin
    if (reset) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
      credit    <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count  <= count + {4'd0, push} - {4'd0, pop};
      credit <= pop;
    end
  end

  // Overflow check
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push && count == DEPTH));
      assert (!(pop && empty));
    end
  end

endmodule
