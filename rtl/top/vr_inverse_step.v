// -----------------------------------------------------------------------------
// vr_inverse_step.v
// One radix-4 stage of the inverse slope divider
// -----------------------------------------------------------------------------

module vr_inverse_step (
  input  wire        clk,
  input  wire        advance,
  input  wire [18:0] remainder_in,
  input  wire [18:0] divisor_in,
  input  wire [20:0] triple_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [19:0] quotient_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [18:0] remainder_out,
  output reg  [18:0] divisor_out,
  output reg  [20:0] triple_out,
  output reg  [19:0] quotient_out
);

  // Trial subtractions of one, two and three divisors. A remainder below
  // the divisor needs 19 bits, so only those and the sign are kept.
  wire [21:0] scaled      = {1'b0, remainder_in, 2'b00};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] minus_one   = scaled - {3'b000, divisor_in};
  wire [21:0] minus_two   = scaled - {2'b00, divisor_in, 1'b0};
  wire [21:0] minus_three = scaled - {1'b0, triple_in};
  /* verilator lint_on UNUSEDSIGNAL */

  reg [1:0]  digit;
  reg [18:0] remainder;

  always @(*) begin
    if (~minus_three[21]) begin
      digit     = 2'd3;
      remainder = minus_three[18:0];
    end else if (~minus_two[21]) begin
      digit     = 2'd2;
      remainder = minus_two[18:0];
    end else if (~minus_one[21]) begin
      digit     = 2'd1;
      remainder = minus_one[18:0];
    end else begin
      digit     = 2'd0;
      remainder = scaled[18:0];
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      remainder_out <= remainder;
      divisor_out   <= divisor_in;
      triple_out    <= triple_in;
      quotient_out  <= {quotient_in[17:0], digit};
    end
  end

endmodule
