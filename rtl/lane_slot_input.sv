// Lane slot input
module lane_slot_input #(
  parameter int UNITS = bin_pkg::TRANSFORM_UNITS,
  parameter int TAG_BITS = 9
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                slot_valid,
  output logic                                slot_ready,
  input  logic [bin_pkg::SLOT_BITS-1:0]       slot_data,

  output logic [UNITS-1:0]                    transform_valid,
  output logic [UNITS-1:0][127:0]             transform_position,
  output logic [63:0]                         transform_viewport,
  output logic [UNITS-1:0][TAG_BITS-1:0]      transform_tag,

  input  logic [8:0]                          index_free,
  output logic                                index_write,
  output logic [5:0]                          index_count,
  output logic [255:0]                        index_data,

  input  logic [1:0]                          half_release,
  output logic [1:0]                          half_busy,
  output logic                                half_alloc,
  output logic                                half_alloc_index,
  output logic [1:0][1:0]                     half_topology,
  output logic [1:0][8:0]                     half_vertex_count,
  output logic [1:0][8:0]                     half_index_count,
  output logic [1:0][31:0]                    half_base,
  output logic [1:0][1:0]                     half_cull,
  output logic [1:0][2:0]                     half_bin_shift
);

  import bin_pkg::*;

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 2 + HDR_COUNT_BITS + PAYLOAD_BITS;

  // Capture the slot behind the pins
  logic                 beat_valid;
  logic [SLOT_BITS-1:0] beat;
  logic                 beat_clk;

  bin_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) beat_valid <= 1'b0;
    else beat_valid <= slot_valid;
  end

  always_ff @(posedge beat_clk) begin
    beat <= slot_data;
  end

  // Slot FIFO
  logic                              push;
  logic                              pop;
  logic [1:0]                        write_pointer;
  logic [1:0]                        read_pointer;
  logic [2:0]                        fill;
  logic [2:0]                        fill_next;
  logic                              slot_ready_last;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entry_value;

  assign push = beat_valid && beat[HDR_VALID];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    bin_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == i),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {beat[SLOT_BITS-1:HEADER_BITS], beat[HDR_COUNT_LSB +: HDR_COUNT_BITS], beat[HDR_TYPE_LSB +: 2]};
    end

    assign entry_value[i] = value;
  end

  assign fill_next = fill + 3'(push) - 3'(pop);

  // Count a beat as arriving in the cycle of slot_ready and in the cycle after it, so that
  // slot_valid never reaches this register. The top registers the lanes' readiness, so a slot can
  // still come in the cycle after slot_ready falls. A beat taken at one edge is pushed at the next.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      slot_ready <= 1'b0;
      slot_ready_last <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill_next;
      slot_ready <= (4'(fill_next) + 4'(slot_ready) + 4'(slot_ready_last)) <= 4'(DEPTH - 1);
      slot_ready_last <= slot_ready;
    end
  end

  // Decode the head packet
  logic [ENTRY_BITS-1:0]     head;
  logic                      head_valid;
  logic [1:0]                head_type;
  logic [HDR_COUNT_BITS-1:0] head_count;
  logic [PAYLOAD_BITS-1:0]   payload;

  assign head = entry_value[read_pointer];
  assign head_valid = fill != 0;
  assign head_type = head[1:0];
  assign head_count = head[2 +: HDR_COUNT_BITS];
  assign payload = head[ENTRY_BITS-1 -: PAYLOAD_BITS];

  // Choose what the head packet does this cycle
  logic       next_half;
  logic       fill_half;
  logic [1:0] busy;
  logic       second;
  logic       take_config;
  logic       take_batch;
  logic       take_indices;
  logic       take_positions;
  logic [5:0] indices_clamped;

  assign indices_clamped = head_count > 6'd32 ? 6'd32 : head_count;

  always_comb begin
    take_config = 1'b0;
    take_batch = 1'b0;
    take_indices = 1'b0;
    take_positions = 1'b0;
    if (head_valid) begin
      case (head_type)
        PKT_CONFIG:  take_config = 1'b1;
        PKT_BATCH:   take_batch = !busy[next_half];
        PKT_INDICES: take_indices = 9'(indices_clamped) <= index_free;
        default:     take_positions = 1'b1;
      endcase
    end
  end

  // A single unit takes a two-position packet over two cycles.
  logic split;

  if (UNITS == 1) begin : g_split
    assign split = take_positions && head_count >= 2 && !second;
  end else begin : g_no_split
    assign split = 1'b0;
  end

  assign pop = take_config || take_batch || take_indices || (take_positions && !split);

  // Configuration for batches to come
  logic        config_clk;
  logic [63:0] viewport;
  logic [2:0]  bin_shift;
  logic [1:0]  cull;

  bin_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (reset || take_config),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      viewport <= {RESET_OFFSET_Y, RESET_OFFSET_X, RESET_SCALE_Y, RESET_SCALE_X};
      bin_shift <= RESET_BIN_SHIFT;
      cull <= RESET_CULL;
    end else begin
      viewport <= payload[63:0];
      bin_shift <= payload[CFG_BIN_SHIFT_LSB +: 3];
      cull <= payload[CFG_CULL_LSB +: 2];
    end
  end

  // Allocate a store half to each batch header
  logic [8:0] vertex_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_half <= 1'b0;
      fill_half <= 1'b0;
      busy <= '0;
    end else begin
      busy <= (busy & ~half_release) | (take_batch ? 2'(1) << next_half : 2'b00);
      if (take_batch) begin
        next_half <= !next_half;
        fill_half <= next_half;
      end
    end
  end

  assign half_busy = busy;
  assign half_alloc = take_batch;
  assign half_alloc_index = next_half;

  // Batch state of each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        half_clk;
    logic [1:0]  topology;
    logic [8:0]  vertex_count;
    logic [8:0]  indices;
    logic [31:0] base;
    logic [1:0]  cull_mode;
    logic [2:0]  shift;

    bin_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_batch && next_half == h),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    // Topology 3 is read as an unindexed list.
    always_ff @(posedge half_clk) begin
      topology <= payload[BATCH_TOPO_LSB +: 2] == 2'd3 ? TOPO_LIST : payload[BATCH_TOPO_LSB +: 2];
      vertex_count <= payload[BATCH_VCOUNT_LSB +: 9];
      indices <= payload[BATCH_ICOUNT_LSB +: 9];
      base <= payload[BATCH_BASE_LSB +: 32];
      cull_mode <= cull;
      shift <= bin_shift;
    end

    assign half_topology[h] = topology;
    assign half_vertex_count[h] = vertex_count;
    assign half_index_count[h] = indices;
    assign half_base[h] = base;
    assign half_cull[h] = cull_mode;
    assign half_bin_shift[h] = shift;
  end

  // Viewport of the batch being filled
  logic fill_clk;

  bin_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (take_batch),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    transform_viewport <= viewport;
  end

  // Hand positions to the transform units
  logic [UNITS-1:0] issue;
  logic             position_clk;

  if (UNITS == 1) begin : g_issue_one
    assign issue[0] = take_positions && head_count != 0;
  end else begin : g_issue_two
    assign issue[0] = take_positions && head_count != 0;
    assign issue[1] = take_positions && head_count >= 2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transform_valid <= '0;
      vertex_next <= '0;
      second <= 1'b0;
    end else begin
      transform_valid <= issue;
      if (take_batch) vertex_next <= '0;
      else if (UNITS == 1) vertex_next <= vertex_next + 9'(issue[0]);
      else vertex_next <= vertex_next + 9'(issue[0]) + 9'(issue[UNITS-1]);
      if (UNITS == 1) second <= split;
    end
  end

  bin_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (take_positions),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [127:0]        position;
    logic [TAG_BITS-1:0] tag;

    always_ff @(posedge position_clk) begin
      if (UNITS == 1 && second) position <= payload[255:128];
      else position <= payload[128*u +: 128];
      tag <= TAG_BITS'({fill_half, vertex_next[7:0] + 8'(u)});
    end

    assign transform_position[u] = position;
    assign transform_tag[u] = tag;
  end

  // Indices go to the index buffer, which stages them
  assign index_write = take_indices;
  assign index_count = indices_clamped;
  assign index_data = payload;

endmodule
