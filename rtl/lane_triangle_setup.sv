// Lane triangle setup
module lane_triangle_setup (
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic                                     triangle_valid,
  input  logic                                     triangle_end,
  input  logic [2:0][bin_pkg::VTX_OUTCODE_LSB+5:0] triangle_vertex,
  input  logic [23:0]                              triangle_indices,
  input  logic [1:0]                               triangle_cull,
  input  logic [2:0]                               triangle_bin_shift,
  input  logic [31:0]                              triangle_base,

  output logic                                     beat_write,
  output logic [bin_pkg::PRIM_BITS-1:0]            beat_data,
  output logic                                     drop
);

  import bin_pkg::*;

  // Order of single-precision values by key, as an unsigned number. Every zero and
  // denormal maps to the key of +0.
  function automatic logic [31:0] z_order(input logic [31:0] z);
    if (z[30:23] == 8'd0) return 32'h8000_0000;
    else if (z[31]) return {1'b0, ~z[30:0]};
    else return {1'b1, z[30:0]};
  endfunction

  // Split the records
  logic signed [COORD_BITS-1:0]      x [3];
  logic signed [COORD_BITS-1:0]      y [3];
  logic [2:0][31:0]                  z;
  logic [2:0]                        clip;
  logic [2:0]                        bad;
  logic [2:0][5:0]                   outcode;

  for (genvar k = 0; k < 3; k++) begin : g_field
    assign x[k] = triangle_vertex[k][VTX_X_LSB +: COORD_BITS];
    assign y[k] = triangle_vertex[k][VTX_Y_LSB +: COORD_BITS];
    assign z[k] = triangle_vertex[k][VTX_Z_LSB +: 32];
    assign clip[k] = triangle_vertex[k][VTX_CLIP];
    assign bad[k] = triangle_vertex[k][VTX_BAD];
    assign outcode[k] = triangle_vertex[k][VTX_OUTCODE_LSB +: 6];
  end

  // Form edges, extents, reject and minimum z
  logic signed [COORD_BITS:0]   edge_x1;
  logic signed [COORD_BITS:0]   edge_x2;
  logic signed [COORD_BITS:0]   edge_y1;
  logic signed [COORD_BITS:0]   edge_y2;
  logic signed [COORD_BITS-1:0] min_x;
  logic signed [COORD_BITS-1:0] max_x;
  logic signed [COORD_BITS-1:0] min_y;
  logic signed [COORD_BITS-1:0] max_y;
  logic [31:0]                  min_z;
  logic                         reject;
  logic                         needs_clip;
  logic                         valid_1;
  logic                         end_1;
  logic [23:0]                  indices_1;
  logic [1:0]                   cull_1;
  logic [2:0]                   bin_shift_1;
  logic [31:0]                  base_1;

  logic [2:0][31:0] order;
  logic             z01;
  logic             z02;
  logic             z12;

  for (genvar k = 0; k < 3; k++) begin : g_order
    assign order[k] = z_order(z[k]);
  end

  // Keep the first of equal keys
  assign z01 = order[0] <= order[1];
  assign z02 = order[0] <= order[2];
  assign z12 = order[1] <= order[2];

  // Compare all three pairs at once, then pick
  function automatic logic signed [COORD_BITS-1:0] least(input logic signed [COORD_BITS-1:0] a,
                                                         input logic signed [COORD_BITS-1:0] b,
                                                         input logic signed [COORD_BITS-1:0] c);
    return a <= b && a <= c ? a : b <= c ? b : c;
  endfunction

  function automatic logic signed [COORD_BITS-1:0] most(input logic signed [COORD_BITS-1:0] a,
                                                        input logic signed [COORD_BITS-1:0] b,
                                                        input logic signed [COORD_BITS-1:0] c);
    return a >= b && a >= c ? a : b >= c ? b : c;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) valid_1 <= 1'b0;
    else valid_1 <= triangle_valid;
    end_1 <= triangle_end;
    indices_1 <= triangle_indices;
    cull_1 <= triangle_cull;
    bin_shift_1 <= triangle_bin_shift;
    base_1 <= triangle_base;
    edge_x1 <= (COORD_BITS+1)'(x[1]) - (COORD_BITS+1)'(x[0]);
    edge_x2 <= (COORD_BITS+1)'(x[2]) - (COORD_BITS+1)'(x[0]);
    edge_y1 <= (COORD_BITS+1)'(y[1]) - (COORD_BITS+1)'(y[0]);
    edge_y2 <= (COORD_BITS+1)'(y[2]) - (COORD_BITS+1)'(y[0]);
    min_x <= least(x[0], x[1], x[2]);
    max_x <= most(x[0], x[1], x[2]);
    min_y <= least(y[0], y[1], y[2]);
    max_y <= most(y[0], y[1], y[2]);
    min_z <= z01 && z02 ? z[0] : z12 ? z[1] : z[2];
    reject <= |bad || (outcode[0] & outcode[1] & outcode[2]) != 6'd0;
    needs_clip <= |clip;
  end

  // Form partial products of the area, and the bins
  localparam int CHUNK = 5;
  localparam int CHUNKS = 4;
  localparam int PRODUCT_BITS = COORD_BITS + CHUNK + 2;
  localparam int AREA_BITS = 2 * COORD_BITS + 3;

  logic signed [PRODUCT_BITS-1:0] product_a [CHUNKS];
  logic signed [PRODUCT_BITS-1:0] product_b [CHUNKS];
  logic [2:0]                     column_min;
  logic [2:0]                     column_max;
  logic [2:0]                     row_min;
  logic [2:0]                     row_max;
  logic                           off_screen;
  logic [31:0]                    min_z_2;
  logic                           reject_2;
  logic                           needs_clip_2;
  logic                           valid_2;
  logic                           end_2;
  logic [23:0]                    indices_2;
  logic [1:0]                     cull_2;
  logic [31:0]                    base_2;

  logic signed [COORD_BITS-1:0] column_low;
  logic signed [COORD_BITS-1:0] column_high;
  logic signed [COORD_BITS-1:0] row_low;
  logic signed [COORD_BITS-1:0] row_high;

  assign column_low = min_x >>> (7 + bin_shift_1);
  assign column_high = max_x >>> (7 + bin_shift_1);
  assign row_low = min_y >>> (7 + bin_shift_1);
  assign row_high = max_y >>> (7 + bin_shift_1);

  function automatic logic [2:0] clamp(input logic signed [COORD_BITS-1:0] bin);
    if (bin < 0) return 3'd0;
    else if (bin > 7) return 3'd7;
    else return bin[2:0];
  endfunction

  // Each y edge is cut into 5-bit pieces, the top one signed and shorter, so that a stage
  // holds an 18 x 6 product.
  function automatic logic signed [CHUNK:0] piece(input logic [COORD_BITS:0] edge_value, input int index);
    if (index == CHUNKS - 1) return (CHUNK+1)'($signed(edge_value[COORD_BITS:CHUNK*(CHUNKS-1)]));
    else return {1'b0, edge_value[CHUNK*index +: CHUNK]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) valid_2 <= 1'b0;
    else valid_2 <= valid_1;
    end_2 <= end_1;
    indices_2 <= indices_1;
    cull_2 <= cull_1;
    base_2 <= base_1;
    min_z_2 <= min_z;
    reject_2 <= reject;
    needs_clip_2 <= needs_clip;
    for (int j = 0; j < CHUNKS; j++) begin
      product_a[j] <= edge_x1 * piece(edge_y2, j);
      product_b[j] <= edge_x2 * piece(edge_y1, j);
    end
    column_min <= clamp(column_low);
    column_max <= clamp(column_high);
    row_min <= clamp(row_low);
    row_max <= clamp(row_high);
    off_screen <= column_high < 0 || column_low > 7 || row_high < 0 || row_low > 7;
  end

  // Subtract the partial products
  logic signed [PRODUCT_BITS:0] difference [CHUNKS];
  logic [2:0]                   column_min_3;
  logic [2:0]                   column_max_3;
  logic [2:0]                   row_min_3;
  logic [2:0]                   row_max_3;
  logic                         off_screen_3;
  logic [31:0]                  min_z_3;
  logic                         reject_3;
  logic                         needs_clip_3;
  logic                         valid_3;
  logic                         end_3;
  logic [23:0]                  indices_3;
  logic [1:0]                   cull_3;
  logic [31:0]                  base_3;

  always_ff @(posedge clk) begin
    if (reset) valid_3 <= 1'b0;
    else valid_3 <= valid_2;
    end_3 <= end_2;
    indices_3 <= indices_2;
    cull_3 <= cull_2;
    base_3 <= base_2;
    min_z_3 <= min_z_2;
    reject_3 <= reject_2;
    needs_clip_3 <= needs_clip_2;
    column_min_3 <= column_min;
    column_max_3 <= column_max;
    row_min_3 <= row_min;
    row_max_3 <= row_max;
    off_screen_3 <= off_screen;
    for (int j = 0; j < CHUNKS; j++) begin
      difference[j] <= (PRODUCT_BITS+1)'(product_a[j]) - (PRODUCT_BITS+1)'(product_b[j]);
    end
  end

  // Sum the signed area
  logic signed [AREA_BITS-1:0] area;
  logic [2:0]                  column_min_4;
  logic [2:0]                  column_max_4;
  logic [2:0]                  row_min_4;
  logic [2:0]                  row_max_4;
  logic                        off_screen_4;
  logic [31:0]                 min_z_4;
  logic                        reject_4;
  logic                        needs_clip_4;
  logic                        valid_4;
  logic                        end_4;
  logic [23:0]                 indices_4;
  logic [1:0]                  cull_4;
  logic [31:0]                 base_4;

  always_ff @(posedge clk) begin
    if (reset) valid_4 <= 1'b0;
    else valid_4 <= valid_3;
    end_4 <= end_3;
    indices_4 <= indices_3;
    cull_4 <= cull_3;
    base_4 <= base_3;
    min_z_4 <= min_z_3;
    reject_4 <= reject_3;
    needs_clip_4 <= needs_clip_3;
    column_min_4 <= column_min_3;
    column_max_4 <= column_max_3;
    row_min_4 <= row_min_3;
    row_max_4 <= row_max_3;
    off_screen_4 <= off_screen_3;
    area <= (AREA_BITS'(difference[3]) <<< (3 * CHUNK)) + (AREA_BITS'(difference[2]) <<< (2 * CHUNK))
            + (AREA_BITS'(difference[1]) <<< CHUNK) + AREA_BITS'(difference[0]);
  end

  // Decide facing and culls, and register the beat
  logic                 zero_area;
  logic                 front;
  logic                 facing_cull;
  logic                 culled;
  logic [PRIM_BITS-1:0] beat;

  assign zero_area = area == 0;
  assign front = !area[AREA_BITS-1] && !zero_area;
  assign facing_cull = (cull_4[0] && !front) || (cull_4[1] && front);
  assign culled = reject_4 || (!needs_clip_4 && (zero_area || facing_cull || off_screen_4));

  always_comb begin
    beat = '0;
    beat[PRIM_LAST] = end_4;
    beat[PRIM_BASE_LSB +: 32] = base_4;
    if (!end_4) begin
      beat[PRIM_HAS] = 1'b1;
      beat[PRIM_INDEX_LSB +: 24] = indices_4;
      if (needs_clip_4) begin
        beat[PRIM_MINZ_LSB +: 32] = CLIP_MINZ;
        beat[PRIM_BX1_LSB +: 3] = 3'd7;
        beat[PRIM_BY1_LSB +: 3] = 3'd7;
      end else begin
        beat[PRIM_MINZ_LSB +: 32] = min_z_4;
        beat[PRIM_FRONT] = front;
        beat[PRIM_BX0_LSB +: 3] = column_min_4;
        beat[PRIM_BX1_LSB +: 3] = column_max_4;
        beat[PRIM_BY0_LSB +: 3] = row_min_4;
        beat[PRIM_BY1_LSB +: 3] = row_max_4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write <= 1'b0;
      drop <= 1'b0;
    end else begin
      beat_write <= valid_4 && (end_4 || !culled);
      drop <= valid_4 && !end_4 && culled;
    end
    beat_data <= beat;
  end

endmodule
