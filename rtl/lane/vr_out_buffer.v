// -----------------------------------------------------------------------------
// vr_out_buffer.v
// Resolved row buffer and output credits
// -----------------------------------------------------------------------------

module vr_out_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire [2:0]   lane,

  input  wire         reserve,
  output wire         space,
  input  wire         write,
  input  wire [1:0]   group,
  input  wire [63:0]  pixels,
  input  wire         commit,
  input  wire         drop,
  input  wire         token,
  input  wire         flag,
  input  wire [7:0]   order,
  input  wire [1:0]   band,

  input  wire         credit_in,
  output reg          out_valid,
  output reg  [127:0] out_data,
  output reg  [13:0]  out_tag,
  output reg          out_end
);

  localparam SLOTS = 2;

  reg        write_ptr;
  reg        read_ptr;
  reg [1:0]  count;
  reg [1:0]  reserved;
  reg [1:0]  credits;
  reg        second_half;

  // =============================================================================
  // Slots
  // =============================================================================

  // A row is written group by group into the slot at the write pointer and
  // counts only once committed, so a dropped row is simply overwritten
  wire [SLOTS*256-1:0] slot_data;
  wire [SLOTS-1:0]     slot_token;
  wire [SLOTS-1:0]     slot_flag;
  wire [SLOTS*8-1:0]   slot_order;
  wire [SLOTS*2-1:0]   slot_band;

  genvar s;
  genvar g;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      reg [255:0] data;
      reg         is_token;
      reg         is_full;
      reg [7:0]   row_order;
      reg [1:0]   row_band;

      for (g = 0; g < 4; g = g + 1) begin : g_group
        always @(posedge clk) begin
          if (write && write_ptr == s && group == g) begin
            data[g*64 +: 64] <= pixels;
          end
        end
      end

      always @(posedge clk) begin
        if (commit && write_ptr == s) begin
          is_token  <= token;
          is_full   <= flag;
          row_order <= order;
          row_band  <= band;
        end
      end

      assign slot_data[s*256 +: 256] = data;
      assign slot_token[s]           = is_token;
      assign slot_flag[s]            = is_full;
      assign slot_order[s*8 +: 8]    = row_order;
      assign slot_band[s*2 +: 2]     = row_band;
    end
  endgenerate

  // =============================================================================
  // Sender
  // =============================================================================

  wire         head_ready  = (count != 2'd0);
  wire         head_token  = slot_token[read_ptr];
  wire [255:0] head_data   = slot_data[read_ptr*256 +: 256];

  // Both halves of a row go out in consecutive cycles, so a row waits for
  // two credits. An end token needs one.
  wire send_first  = !second_half && head_ready && !head_token && credits == 2'd2;
  wire send_second = second_half;
  wire send_token  = !second_half && head_ready && head_token && credits != 2'd0;
  wire slot_done   = send_second || send_token;
  wire [1:0] spent = send_first ? 2'd2 : {1'b0, send_token};

  assign space = (reserved != SLOTS);

  always @(posedge clk) begin
    if (reset) begin
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
      count       <= 2'd0;
      reserved    <= 2'd0;
      credits     <= 2'd2;
      second_half <= 1'b0;
      out_valid   <= 1'b0;
      out_end     <= 1'b0;
    end else begin
      if (commit) begin
        write_ptr <= !write_ptr;
      end
      if (slot_done) begin
        read_ptr <= !read_ptr;
      end
      count       <= count + {1'b0, commit} - {1'b0, slot_done};
      reserved    <= reserved + {1'b0, reserve} - {1'b0, slot_done} - {1'b0, drop};
      credits     <= credits + {1'b0, credit_in} - spent;
      second_half <= send_first;
      out_valid   <= send_first || send_second || send_token;
      out_end     <= send_token;
    end
  end

  always @(posedge clk) begin
    if (send_token) begin
      out_data <= {127'd0, slot_flag[read_ptr]};
      out_tag  <= 14'd0;
    end else begin
      out_data <= send_second ? head_data[255:128] : head_data[127:0];
      out_tag  <= {send_second, slot_band[read_ptr*2 +: 2], lane, slot_order[read_ptr*8 +: 8]};
    end
  end

endmodule
