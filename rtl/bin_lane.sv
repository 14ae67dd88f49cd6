// Lane partition
module bin_lane (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          slot_valid,
  output logic                          slot_ready,
  input  logic [bin_pkg::SLOT_BITS-1:0] slot_data,
  output logic                          prim_valid,
  input  logic                          prim_ready,
  output logic [bin_pkg::PRIM_BITS-1:0] prim_data,
  input  logic                          scan_en,
  input  logic [9:0]                    scan_in,
  output logic [9:0]                    scan_out
);

  import bin_pkg::*;

  localparam int UNITS = TRANSFORM_UNITS;
  localparam int TAG_BITS = 9;
  localparam int RECORD_BITS = VTX_OUTCODE_LSB + 6;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Register the reset once more, so that its tree has a whole cycle. The macros' enables
  // are held off by the pin itself, since they must be known from the first edge on.
  logic reset;
  logic reset_pin;

  assign reset_pin = !core_rst_n;

  always_ff @(posedge core_clk) begin
    reset <= reset_pin;
  end

  // Slot input
  logic [UNITS-1:0]                 transform_valid;
  logic [UNITS-1:0][127:0]          transform_position;
  logic [63:0]                      transform_viewport;
  logic [UNITS-1:0][TAG_BITS-1:0]   transform_tag;
  logic [8:0]                       index_free;
  logic [8:0]                       index_held;
  logic                             index_write;
  logic [5:0]                       index_count;
  logic [255:0]                     index_data;
  logic [1:0]                       half_release;
  logic [1:0]                       half_busy;
  logic                             half_alloc;
  logic                             half_alloc_index;
  logic [1:0][1:0]                  half_topology;
  logic [1:0][8:0]                  half_vertex_count;
  logic [1:0][8:0]                  half_index_count;
  logic [1:0][31:0]                 half_base;
  logic [1:0][1:0]                  half_cull;
  logic [1:0][2:0]                  half_bin_shift;

  lane_slot_input #(
    .UNITS    (UNITS),
    .TAG_BITS (TAG_BITS)
  ) u_slot_input (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .slot_valid          (slot_valid),
    .slot_ready          (slot_ready),
    .slot_data           (slot_data),
    .transform_valid     (transform_valid),
    .transform_position  (transform_position),
    .transform_viewport  (transform_viewport),
    .transform_tag       (transform_tag),
    .index_free          (index_free),
    .index_write         (index_write),
    .index_count         (index_count),
    .index_data          (index_data),
    .half_release        (half_release),
    .half_busy           (half_busy),
    .half_alloc          (half_alloc),
    .half_alloc_index    (half_alloc_index),
    .half_topology       (half_topology),
    .half_vertex_count   (half_vertex_count),
    .half_index_count    (half_index_count),
    .half_base           (half_base),
    .half_cull           (half_cull),
    .half_bin_shift      (half_bin_shift)
  );

  // Transform units
  logic [UNITS-1:0]               vertex_valid;
  logic [UNITS-1:0][127:0]        vertex_record;
  logic [UNITS-1:0][TAG_BITS-1:0] vertex_tag;

  for (genvar u = 0; u < UNITS; u++) begin : g_transform
    logic                valid;
    logic [127:0]        record;
    logic [TAG_BITS-1:0] tag;

    lane_transform #(
      .TAG_BITS (TAG_BITS)
    ) u_transform (
      .core_clk    (core_clk),
      .reset       (reset),
      .in_valid    (transform_valid[u]),
      .in_position (transform_position[u]),
      .in_viewport (transform_viewport),
      .in_tag      (transform_tag[u]),
      .out_valid   (valid),
      .out_vertex  (record),
      .out_tag     (tag)
    );

    assign vertex_valid[u] = valid;
    assign vertex_record[u] = record;
    assign vertex_tag[u] = tag;
  end

  // Index buffer
  logic            index_advance;
  logic [1:0]      index_advance_count;
  logic [2:0][7:0] index_read;

  lane_index_buffer u_index_buffer (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write         (index_write),
    .write_count   (index_count),
    .write_data    (index_data),
    .advance       (index_advance),
    .advance_count (index_advance_count),
    .read_data     (index_read),
    .held          (index_held),
    .free          (index_free)
  );

  // Position store
  logic [1:0][8:0]   written;
  logic [3:0]        read_enable;
  logic [3:0][6:0]   read_address;
  logic [3:0][127:0] read_data;

  lane_position_store #(
    .UNITS    (UNITS),
    .TAG_BITS (TAG_BITS)
  ) u_store (
    .clk              (core_clk),
    .reset            (reset),
    .reset_pin        (reset_pin),
    .scan_en          (scan_en),
    .vertex_valid     (vertex_valid),
    .vertex_tag       (vertex_tag),
    .vertex_record    (vertex_record),
    .half_alloc       (half_alloc),
    .half_alloc_index (half_alloc_index),
    .written          (written),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data)
  );

  // Assembler
  logic                             credit_ok;
  logic                             issue;
  logic                             triangle_valid;
  logic                             triangle_end;
  logic [2:0][RECORD_BITS-1:0]      triangle_vertex;
  logic [23:0]                      triangle_indices;
  logic [1:0]                       triangle_cull;
  logic [2:0]                       triangle_bin_shift;
  logic [31:0]                      triangle_base;

  lane_assembler u_assembler (
    .clk                 (core_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .half_busy           (half_busy),
    .half_topology       (half_topology),
    .half_vertex_count   (half_vertex_count),
    .half_index_count    (half_index_count),
    .half_base           (half_base),
    .half_cull           (half_cull),
    .half_bin_shift      (half_bin_shift),
    .written             (written),
    .half_release        (half_release),
    .index_held          (index_held),
    .index_data          (index_read),
    .index_advance       (index_advance),
    .index_advance_count (index_advance_count),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .credit_ok           (credit_ok),
    .issue               (issue),
    .triangle_valid      (triangle_valid),
    .triangle_end        (triangle_end),
    .triangle_vertex     (triangle_vertex),
    .triangle_indices    (triangle_indices),
    .triangle_cull       (triangle_cull),
    .triangle_bin_shift  (triangle_bin_shift),
    .triangle_base       (triangle_base)
  );

  // Triangle setup
  logic                 beat_write;
  logic [PRIM_BITS-1:0] beat_data;
  logic                 drop;

  lane_triangle_setup u_setup (
    .clk                (core_clk),
    .reset              (reset),
    .triangle_valid     (triangle_valid),
    .triangle_end       (triangle_end),
    .triangle_vertex    (triangle_vertex),
    .triangle_indices   (triangle_indices),
    .triangle_cull      (triangle_cull),
    .triangle_bin_shift (triangle_bin_shift),
    .triangle_base      (triangle_base),
    .beat_write         (beat_write),
    .beat_data          (beat_data),
    .drop               (drop)
  );

  // Primitive output
  lane_prim_output u_output (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .issue      (issue),
    .drop       (drop),
    .credit_ok  (credit_ok),
    .beat_write (beat_write),
    .beat_data  (beat_data),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data)
  );

endmodule
