// Lane position store
module lane_position_store #(
  parameter int UNITS = bin_pkg::TRANSFORM_UNITS,
  parameter int TAG_BITS = 9
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           reset_pin,
  input  logic                           scan_en,

  input  logic [UNITS-1:0]               vertex_valid,
  input  logic [UNITS-1:0][TAG_BITS-1:0] vertex_tag,
  input  logic [UNITS-1:0][127:0]        vertex_record,

  input  logic                           half_alloc,
  input  logic                           half_alloc_index,
  output logic [1:0][8:0]                written,

  input  logic [3:0]                     read_enable,
  input  logic [3:0][6:0]                read_address,
  output logic [3:0][127:0]              read_data
);

  import bin_pkg::*;

  localparam int RECORD_BITS = VTX_OUTCODE_LSB + 6;

  // Register each bank's write. Vertex v of half h is bank v mod 4, row 64h + v/4. The
  // record bits above the outcode are zero, so they are written as constants.
  logic [3:0]         write_enable;
  logic [3:0][6:0]    write_address;
  logic [3:0][127:0]  write_data;

  for (genvar b = 0; b < 4; b++) begin : g_write
    logic [UNITS-1:0]       hit;
    logic                   pick;
    logic                   enable;
    logic [6:0]             address;
    logic [RECORD_BITS-1:0] data;

    for (genvar u = 0; u < UNITS; u++) begin : g_hit
      assign hit[u] = vertex_valid[u] && vertex_tag[u][1:0] == 2'(b);
    end

    // Consecutive vertices never share a bank, so the units never meet here.
    assign pick = UNITS > 1 && !hit[0];

    always_ff @(posedge clk) begin
      if (reset) enable <= 1'b0;
      else enable <= |hit;
      address <= {vertex_tag[pick][8], vertex_tag[pick][7:2]};
      data <= vertex_record[pick][RECORD_BITS-1:0];
    end

    assign write_enable[b] = enable;
    assign write_address[b] = address;
    assign write_data[b] = 128'(data);
  end

  // Count the vertices written in each half. The count moves on the edge at which the
  // macros take the writes, one cycle after they enter the write register.
  for (genvar h = 0; h < 2; h++) begin : g_count
    logic [8:0]       count;
    logic [1:0]       pending;
    logic [UNITS-1:0] arriving;

    for (genvar u = 0; u < UNITS; u++) begin : g_arriving
      assign arriving[u] = vertex_valid[u] && vertex_tag[u][8] == h;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= '0;
        count <= '0;
      end else begin
        pending <= UNITS > 1 ? 2'(arriving[0]) + 2'(arriving[UNITS-1]) : 2'(arriving[0]);
        if (half_alloc && half_alloc_index == h) count <= '0;
        else count <= count + 9'(pending);
      end
    end

    assign written[h] = count;
  end

  // Hold the enables low while the reset pin is low, so that they are known at the first
  // clock edges, which the macros see before any flop has been reset.
  logic [3:0] macro_write;
  logic [3:0] macro_read;

  assign macro_write = reset_pin ? 4'b0000 : write_enable;
  assign macro_read = reset_pin ? 4'b0000 : read_enable;

  // Four banks, two macros wide
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bin_sram u_sram_low (
      .wclk  (clk),
      .wen   (macro_write[b]),
      .waddr (write_address[b]),
      .wdata (write_data[b][63:0]),
      .wmask ({64{1'b1}}),
      .rclk  (clk),
      .ren   (macro_read[b]),
      .raddr (read_address[b]),
      .scan_en (scan_en),
      .rdata (read_data[b][63:0])
    );

    bin_sram u_sram_high (
      .wclk  (clk),
      .wen   (macro_write[b]),
      .waddr (write_address[b]),
      .wdata (write_data[b][127:64]),
      .wmask ({64{1'b1}}),
      .rclk  (clk),
      .ren   (macro_read[b]),
      .raddr (read_address[b]),
      .scan_en (scan_en),
      .rdata (read_data[b][127:64])
    );
  end

endmodule
