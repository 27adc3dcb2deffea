// -----------------------------------------------------------------------------
// vr_tile_store.v
// Double-buffered edge store and path table
// -----------------------------------------------------------------------------

module vr_tile_store (
  input  wire        clk,
  input  wire        reset,
  input  wire        load_bank,

  input  wire        even_write,
  input  wire [7:0]  even_address,
  input  wire [63:0] even_data,
  input  wire        odd_write,
  input  wire [7:0]  odd_address,
  input  wire [63:0] odd_data,
  input  wire        path_write,
  input  wire [7:0]  path_address,
  input  wire [31:0] path_data,

  input  wire        edge_read,
  input  wire [8:0]  edge_index,
  input  wire        edge_read_tag,
  output wire        edge_read_active,
  output wire [1:0]  edge_reads_pending,
  output wire        edge_return_valid,
  output wire        edge_return_tag,
  output wire [63:0] edge_return_data,

  input  wire        path_read,
  input  wire [7:0]  path_read_order,
  output wire        path_reads_pending,
  output wire        path_return_valid,
  output wire [31:0] path_return_data
);

  wire [1:0] loading = {load_bank, ~load_bank};

  // ===========================================================================
  // Macro input registers
  // ===========================================================================

  reg [1:0]  even_enable;
  reg [1:0]  even_write_q;
  reg [15:0] even_address_q;
  reg [1:0]  odd_enable;
  reg [1:0]  odd_write_q;
  reg [15:0] odd_address_q;
  reg [1:0]  path_enable;
  reg [1:0]  path_write_q;
  reg [15:0] path_address_q;
  reg [63:0] even_data_q;
  reg [63:0] odd_data_q;
  reg [31:0] path_data_q;

  always @(posedge clk) begin : macro_control
    integer bank;
    for (bank = 0; bank < 2; bank = bank + 1) begin
      if (reset) begin
        even_enable[bank]  <= 1'b0;
        even_write_q[bank] <= 1'b0;
        odd_enable[bank]   <= 1'b0;
        odd_write_q[bank]  <= 1'b0;
        path_enable[bank]  <= 1'b0;
        path_write_q[bank] <= 1'b0;
      end else if (loading[bank]) begin
        even_enable[bank]  <= even_write;
        even_write_q[bank] <= even_write;
        odd_enable[bank]   <= odd_write;
        odd_write_q[bank]  <= odd_write;
        path_enable[bank]  <= path_write;
        path_write_q[bank] <= path_write;
      end else begin
        even_enable[bank]  <= edge_read & ~edge_index[0];
        even_write_q[bank] <= 1'b0;
        odd_enable[bank]   <= edge_read & edge_index[0];
        odd_write_q[bank]  <= 1'b0;
        path_enable[bank]  <= path_read;
        path_write_q[bank] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : macro_address
    integer bank;
    for (bank = 0; bank < 2; bank = bank + 1) begin
      even_address_q[bank*8 +: 8] <= loading[bank] ? even_address : edge_index[8:1];
      odd_address_q[bank*8 +: 8]  <= loading[bank] ? odd_address : edge_index[8:1];
      path_address_q[bank*8 +: 8] <= loading[bank] ? path_address : path_read_order;
    end
  end

  // Only the load bank writes, so both banks share the write data
  always @(posedge clk) begin
    if (even_write) begin
      even_data_q <= even_data;
    end
    if (odd_write) begin
      odd_data_q <= odd_data;
    end
    if (path_write) begin
      path_data_q <= path_data;
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  wire [63:0] even_read_data0;
  wire [63:0] even_read_data1;
  wire [63:0] odd_read_data0;
  wire [63:0] odd_read_data1;
  wire [31:0] path_read_data0;
  wire [31:0] path_read_data1;

  vr_sram_256x64 u_edge_even0 (
    .clk        (clk),
    .enable     (even_enable[0]),
    .write      (even_write_q[0]),
    .address    (even_address_q[7:0]),
    .write_data (even_data_q),
    .read_data  (even_read_data0)
  );

  vr_sram_256x64 u_edge_odd0 (
    .clk        (clk),
    .enable     (odd_enable[0]),
    .write      (odd_write_q[0]),
    .address    (odd_address_q[7:0]),
    .write_data (odd_data_q),
    .read_data  (odd_read_data0)
  );

  vr_sram_256x64 u_edge_even1 (
    .clk        (clk),
    .enable     (even_enable[1]),
    .write      (even_write_q[1]),
    .address    (even_address_q[15:8]),
    .write_data (even_data_q),
    .read_data  (even_read_data1)
  );

  vr_sram_256x64 u_edge_odd1 (
    .clk        (clk),
    .enable     (odd_enable[1]),
    .write      (odd_write_q[1]),
    .address    (odd_address_q[15:8]),
    .write_data (odd_data_q),
    .read_data  (odd_read_data1)
  );

  vr_sram_256x32 u_path0 (
    .clk        (clk),
    .enable     (path_enable[0]),
    .write      (path_write_q[0]),
    .address    (path_address_q[7:0]),
    .write_data (path_data_q),
    .read_data  (path_read_data0)
  );

  vr_sram_256x32 u_path1 (
    .clk        (clk),
    .enable     (path_enable[1]),
    .write      (path_write_q[1]),
    .address    (path_address_q[15:8]),
    .write_data (path_data_q),
    .read_data  (path_read_data1)
  );

  // ===========================================================================
  // Read tracking
  // ===========================================================================

  // Stage 0 holds the request at the macro pins, stage 1 the macro output,
  // stage 2 the capture registers
  reg [2:0] edge_stage_valid;
  reg [2:0] edge_stage_bank;
  reg [2:0] edge_stage_odd;
  reg [2:0] edge_stage_tag;
  reg [2:0] path_stage_valid;
  reg [2:0] path_stage_bank;

  always @(posedge clk) begin
    if (reset) begin
      edge_stage_valid <= 3'd0;
      path_stage_valid <= 3'd0;
    end else begin
      edge_stage_valid <= {edge_stage_valid[1:0], edge_read};
      path_stage_valid <= {path_stage_valid[1:0], path_read};
    end
  end

  always @(posedge clk) begin
    edge_stage_bank <= {edge_stage_bank[1:0], ~load_bank};
    edge_stage_odd  <= {edge_stage_odd[1:0], edge_index[0]};
    edge_stage_tag  <= {edge_stage_tag[1:0], edge_read_tag};
    path_stage_bank <= {path_stage_bank[1:0], ~load_bank};
  end

  // ===========================================================================
  // Read capture
  // ===========================================================================

  reg [63:0] even_capture0;
  reg [63:0] even_capture1;
  reg [63:0] odd_capture0;
  reg [63:0] odd_capture1;
  reg [31:0] path_capture0;
  reg [31:0] path_capture1;

  wire edge_arrives = edge_stage_valid[1];
  wire path_arrives = path_stage_valid[1];

  always @(posedge clk) begin
    if (edge_arrives & ~edge_stage_bank[1] & ~edge_stage_odd[1]) begin
      even_capture0 <= even_read_data0;
    end
    if (edge_arrives & ~edge_stage_bank[1] & edge_stage_odd[1]) begin
      odd_capture0 <= odd_read_data0;
    end
    if (edge_arrives & edge_stage_bank[1] & ~edge_stage_odd[1]) begin
      even_capture1 <= even_read_data1;
    end
    if (edge_arrives & edge_stage_bank[1] & edge_stage_odd[1]) begin
      odd_capture1 <= odd_read_data1;
    end
    if (path_arrives & ~path_stage_bank[1]) begin
      path_capture0 <= path_read_data0;
    end
    if (path_arrives & path_stage_bank[1]) begin
      path_capture1 <= path_read_data1;
    end
  end

  wire [63:0] even_capture = edge_stage_bank[2] ? even_capture1 : even_capture0;
  wire [63:0] odd_capture  = edge_stage_bank[2] ? odd_capture1 : odd_capture0;

  assign edge_read_active   = edge_stage_valid[0];
  assign edge_reads_pending = {1'b0, edge_stage_valid[0]} + {1'b0, edge_stage_valid[1]} + {1'b0, edge_stage_valid[2]};
  assign edge_return_valid  = edge_stage_valid[2];
  assign edge_return_tag    = edge_stage_tag[2];
  assign edge_return_data   = edge_stage_odd[2] ? odd_capture : even_capture;

  assign path_reads_pending = |path_stage_valid;
  assign path_return_valid  = path_stage_valid[2];
  assign path_return_data   = path_stage_bank[2] ? path_capture1 : path_capture0;

endmodule
