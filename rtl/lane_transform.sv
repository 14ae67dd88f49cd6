// Lane transform unit
module lane_transform #(
  parameter int TAG_BITS = 9
) (
  input  logic                core_clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic [127:0]        in_position,
  input  logic [63:0]         in_viewport,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [127:0]        out_vertex,
  output logic [TAG_BITS-1:0] out_tag
);

  // A position taken with in_valid in cycle n leaves with out_valid in cycle
  // n + LATENCY. The count is the input rank, seven inner ranks and the
  // output rank.
  localparam int LATENCY = 9;

  // Build the reciprocal seed table at elaboration
  function automatic logic [12*128-1:0] build_seed_table();
    logic [12*128-1:0] table_bits;
    int divisor;
    for (int index = 0; index < 128; index++) begin
      divisor = 257 + 2 * index;
      table_bits[12*index +: 12] = 12'(((1 << 21) + divisor) / (2 * divisor));
    end
    return table_bits;
  endfunction

  localparam logic [12*128-1:0] SEED_TABLE = build_seed_table();

  // Compare two keys held as sign and magnitude. A zero magnitude counts as
  // zero whatever its sign, as for the key of -0.0.
  function automatic logic key_less(
    input logic        a_negative,
    input logic [30:0] a_magnitude,
    input logic        b_negative,
    input logic [30:0] b_magnitude
  );
    case ({a_negative, b_negative})
      2'b00: return a_magnitude < b_magnitude;
      2'b01: return 1'b0;
      2'b10: return (a_magnitude != '0) || (b_magnitude != '0);
      default: return a_magnitude > b_magnitude;
    endcase
  endfunction

  // Clamp the right shift 31 - (dividend exponent - w exponent) to 0..63.
  // A negative shift is taken as 0, which gives the same guard band result.
  // The reciprocal is at least 2^15 for every w, so a nonzero product is at
  // least 2^30 and exceeds the guard band at any shift below 16.
  function automatic logic [5:0] shift_amount(
    input logic [7:0] dividend_exponent,
    input logic [7:0] w_exponent
  );
    logic [9:0] difference;
    difference = 10'd31 + {2'b00, w_exponent} - {2'b00, dividend_exponent};
    if (difference[9]) begin
      return 6'd0;
    end
    if (difference[8:6] != 3'd0) begin
      return 6'd63;
    end
    return difference[5:0];
  endfunction

  // Carry valid and tag
  logic                valid [LATENCY];
  logic [TAG_BITS-1:0] tag [LATENCY];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tag[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // Register the inputs
  logic [127:0] position_q0;
  logic [63:0]  viewport_q0;

  always_ff @(posedge core_clk) begin
    position_q0 <= in_position;
    viewport_q0 <= in_viewport;
  end

  // Decode components and flags
  logic [31:0] x_bits;
  logic [31:0] y_bits;
  logic [31:0] z_bits;
  logic [31:0] w_bits;
  logic [7:0]  x_exponent;
  logic [7:0]  y_exponent;
  logic [7:0]  z_exponent;
  logic [7:0]  w_exponent;
  logic        x_zero;
  logic        y_zero;
  logic        z_zero;
  logic        w_zero;
  logic [30:0] x_magnitude;
  logic [30:0] y_magnitude;
  logic [30:0] z_magnitude;
  logic [30:0] w_magnitude;
  logic        x_sign;
  logic        y_sign;
  logic        z_sign;
  logic        w_sign;
  logic        bad;
  logic        w_not_positive;
  logic [5:0]  outcode;
  logic [15:0] scale_x;
  logic [15:0] scale_y;
  logic [6:0]  seed_index;
  logic [9:0]  depth_exponent;

  always_comb begin
    x_bits = position_q0[31:0];
    y_bits = position_q0[63:32];
    z_bits = position_q0[95:64];
    w_bits = position_q0[127:96];

    x_sign = x_bits[31];
    y_sign = y_bits[31];
    z_sign = z_bits[31];
    w_sign = w_bits[31];
    x_exponent = x_bits[30:23];
    y_exponent = y_bits[30:23];
    z_exponent = z_bits[30:23];
    w_exponent = w_bits[30:23];

    // Read denormals as zero
    x_zero = x_exponent == 8'd0;
    y_zero = y_exponent == 8'd0;
    z_zero = z_exponent == 8'd0;
    w_zero = w_exponent == 8'd0;
    x_magnitude = x_zero ? 31'd0 : x_bits[30:0];
    y_magnitude = y_zero ? 31'd0 : y_bits[30:0];
    z_magnitude = z_zero ? 31'd0 : z_bits[30:0];
    w_magnitude = w_zero ? 31'd0 : w_bits[30:0];

    bad = (x_exponent == 8'hFF) || (y_exponent == 8'hFF) || (z_exponent == 8'hFF) || (w_exponent == 8'hFF);
    w_not_positive = w_zero || w_sign;

    // Compare against the frustum
    outcode[0] = key_less(x_sign, x_magnitude, !w_sign, w_magnitude);
    outcode[1] = key_less(w_sign, w_magnitude, x_sign, x_magnitude);
    outcode[2] = key_less(y_sign, y_magnitude, !w_sign, w_magnitude);
    outcode[3] = key_less(w_sign, w_magnitude, y_sign, y_magnitude);
    outcode[4] = z_sign && !z_zero;
    outcode[5] = key_less(w_sign, w_magnitude, z_sign, z_magnitude);

    scale_x = viewport_q0[15:0];
    scale_y = viewport_q0[31:16];
    seed_index = w_bits[22:16];
    depth_exponent = {2'b00, z_exponent} - {2'b00, w_exponent} + 10'd126;
  end

  // Register the decoded fields
  logic        kill_q1;
  logic        clip_q1;
  logic        bad_q1;
  logic [5:0]  outcode_q1;
  logic [11:0] seed_q1;
  logic [15:0] w_significand_q1;
  logic [15:0] x_significand_q1;
  logic [15:0] y_significand_q1;
  logic [15:0] z_significand_q1;
  logic        z_zero_q1;
  logic [15:0] scale_x_magnitude_q1;
  logic [15:0] scale_y_magnitude_q1;
  logic [15:0] offset_x_q1;
  logic [15:0] offset_y_q1;
  logic        x_negative_q1;
  logic        y_negative_q1;
  logic        z_negative_q1;
  logic [5:0]  x_shift_q1;
  logic [5:0]  y_shift_q1;
  logic [9:0]  depth_exponent_q1;

  always_ff @(posedge core_clk) begin
    kill_q1 <= bad || w_not_positive;
    clip_q1 <= w_not_positive;
    bad_q1 <= bad;
    outcode_q1 <= outcode;
    seed_q1 <= SEED_TABLE[12*seed_index +: 12];
    w_significand_q1 <= w_zero ? 16'd0 : {1'b1, w_bits[22:8]};
    x_significand_q1 <= x_zero ? 16'd0 : {1'b1, x_bits[22:8]};
    y_significand_q1 <= y_zero ? 16'd0 : {1'b1, y_bits[22:8]};
    z_significand_q1 <= z_zero ? 16'd0 : {1'b1, z_bits[22:8]};
    z_zero_q1 <= z_zero;
    scale_x_magnitude_q1 <= scale_x[15] ? 16'(-scale_x) : scale_x;
    scale_y_magnitude_q1 <= scale_y[15] ? 16'(-scale_y) : scale_y;
    offset_x_q1 <= viewport_q0[47:32];
    offset_y_q1 <= viewport_q0[63:48];
    x_negative_q1 <= x_sign ^ w_sign ^ scale_x[15];
    y_negative_q1 <= y_sign ^ w_sign ^ scale_y[15];
    z_negative_q1 <= z_sign ^ w_sign;
    x_shift_q1 <= shift_amount(x_exponent, w_exponent);
    y_shift_q1 <= shift_amount(y_exponent, w_exponent);
    depth_exponent_q1 <= depth_exponent;
  end

  // Multiply seed by w and scale by x and y
  // Each product is split by the bits of its narrower factor, and the halves
  // are added in the next rank, so that no stage holds a whole multiplier.
  logic        kill_q2;
  logic        clip_q2;
  logic        bad_q2;
  logic [5:0]  outcode_q2;
  logic [11:0] seed_q2;
  logic [21:0] estimate_low_q2;
  logic [21:0] estimate_high_q2;
  logic [23:0] x_scaled_low_q2;
  logic [23:0] x_scaled_high_q2;
  logic [23:0] y_scaled_low_q2;
  logic [23:0] y_scaled_high_q2;
  logic [15:0] z_significand_q2;
  logic        z_zero_q2;
  logic [15:0] offset_x_q2;
  logic [15:0] offset_y_q2;
  logic        x_negative_q2;
  logic        y_negative_q2;
  logic        z_negative_q2;
  logic [5:0]  x_shift_q2;
  logic [5:0]  y_shift_q2;
  logic [9:0]  depth_exponent_q2;

  always_ff @(posedge core_clk) begin
    kill_q2 <= kill_q1;
    clip_q2 <= clip_q1;
    bad_q2 <= bad_q1;
    outcode_q2 <= outcode_q1;
    seed_q2 <= seed_q1;
    estimate_low_q2 <= w_significand_q1 * seed_q1[5:0];
    estimate_high_q2 <= w_significand_q1 * seed_q1[11:6];
    x_scaled_low_q2 <= x_significand_q1 * scale_x_magnitude_q1[7:0];
    x_scaled_high_q2 <= x_significand_q1 * scale_x_magnitude_q1[15:8];
    y_scaled_low_q2 <= y_significand_q1 * scale_y_magnitude_q1[7:0];
    y_scaled_high_q2 <= y_significand_q1 * scale_y_magnitude_q1[15:8];
    z_significand_q2 <= z_significand_q1;
    z_zero_q2 <= z_zero_q1;
    offset_x_q2 <= offset_x_q1;
    offset_y_q2 <= offset_y_q1;
    x_negative_q2 <= x_negative_q1;
    y_negative_q2 <= y_negative_q1;
    z_negative_q2 <= z_negative_q1;
    x_shift_q2 <= x_shift_q1;
    y_shift_q2 <= y_shift_q1;
    depth_exponent_q2 <= depth_exponent_q1;
  end

  // Add the halves
  logic [27:0] estimate;

  always_comb begin
    estimate = {6'd0, estimate_low_q2} + {estimate_high_q2, 6'd0};
  end

  logic        kill_q3;
  logic        clip_q3;
  logic        bad_q3;
  logic [5:0]  outcode_q3;
  logic [11:0] seed_q3;
  logic [27:0] error_q3;
  logic [31:0] x_scaled_q3;
  logic [31:0] y_scaled_q3;
  logic [15:0] z_significand_q3;
  logic        z_zero_q3;
  logic [15:0] offset_x_q3;
  logic [15:0] offset_y_q3;
  logic        x_negative_q3;
  logic        y_negative_q3;
  logic        z_negative_q3;
  logic [5:0]  x_shift_q3;
  logic [5:0]  y_shift_q3;
  logic [9:0]  depth_exponent_q3;

  always_ff @(posedge core_clk) begin
    kill_q3 <= kill_q2;
    clip_q3 <= clip_q2;
    bad_q3 <= bad_q2;
    outcode_q3 <= outcode_q2;
    seed_q3 <= seed_q2;
    // Take 2^28 - E modulo 2^28. E is 0 only for a zero w, whose record is blanked.
    error_q3 <= 28'd0 - estimate;
    x_scaled_q3 <= {8'd0, x_scaled_low_q2} + {x_scaled_high_q2, 8'd0};
    y_scaled_q3 <= {8'd0, y_scaled_low_q2} + {y_scaled_high_q2, 8'd0};
    z_significand_q3 <= z_significand_q2;
    z_zero_q3 <= z_zero_q2;
    offset_x_q3 <= offset_x_q2;
    offset_y_q3 <= offset_y_q2;
    x_negative_q3 <= x_negative_q2;
    y_negative_q3 <= y_negative_q2;
    z_negative_q3 <= z_negative_q2;
    x_shift_q3 <= x_shift_q2;
    y_shift_q3 <= y_shift_q2;
    depth_exponent_q3 <= depth_exponent_q2;
  end

  // Multiply seed by error
  logic        kill_q4;
  logic        clip_q4;
  logic        bad_q4;
  logic [5:0]  outcode_q4;
  logic [33:0] correction_low_q4;
  logic [33:0] correction_high_q4;
  logic [31:0] x_scaled_q4;
  logic [31:0] y_scaled_q4;
  logic [15:0] z_significand_q4;
  logic        z_zero_q4;
  logic [15:0] offset_x_q4;
  logic [15:0] offset_y_q4;
  logic        x_negative_q4;
  logic        y_negative_q4;
  logic        z_negative_q4;
  logic [5:0]  x_shift_q4;
  logic [5:0]  y_shift_q4;
  logic [9:0]  depth_exponent_q4;

  always_ff @(posedge core_clk) begin
    kill_q4 <= kill_q3;
    clip_q4 <= clip_q3;
    bad_q4 <= bad_q3;
    outcode_q4 <= outcode_q3;
    correction_low_q4 <= error_q3 * seed_q3[5:0];
    correction_high_q4 <= error_q3 * seed_q3[11:6];
    x_scaled_q4 <= x_scaled_q3;
    y_scaled_q4 <= y_scaled_q3;
    z_significand_q4 <= z_significand_q3;
    z_zero_q4 <= z_zero_q3;
    offset_x_q4 <= offset_x_q3;
    offset_y_q4 <= offset_y_q3;
    x_negative_q4 <= x_negative_q3;
    y_negative_q4 <= y_negative_q3;
    z_negative_q4 <= z_negative_q3;
    x_shift_q4 <= x_shift_q3;
    y_shift_q4 <= y_shift_q3;
    depth_exponent_q4 <= depth_exponent_q3;
  end

  // Form the reciprocal of w
  logic [39:0] correction;

  always_comb begin
    correction = {6'd0, correction_low_q4} + {correction_high_q4, 6'd0};
  end

  logic        kill_q5;
  logic        clip_q5;
  logic        bad_q5;
  logic [5:0]  outcode_q5;
  logic [15:0] reciprocal_q5;
  logic [31:0] x_scaled_q5;
  logic [31:0] y_scaled_q5;
  logic [15:0] z_significand_q5;
  logic        z_zero_q5;
  logic [15:0] offset_x_q5;
  logic [15:0] offset_y_q5;
  logic        x_negative_q5;
  logic        y_negative_q5;
  logic        z_negative_q5;
  logic [5:0]  x_shift_q5;
  logic [5:0]  y_shift_q5;
  logic [9:0]  depth_exponent_q5;

  always_ff @(posedge core_clk) begin
    kill_q5 <= kill_q4;
    clip_q5 <= clip_q4;
    bad_q5 <= bad_q4;
    outcode_q5 <= outcode_q4;
    reciprocal_q5 <= correction[38:23];
    x_scaled_q5 <= x_scaled_q4;
    y_scaled_q5 <= y_scaled_q4;
    z_significand_q5 <= z_significand_q4;
    z_zero_q5 <= z_zero_q4;
    offset_x_q5 <= offset_x_q4;
    offset_y_q5 <= offset_y_q4;
    x_negative_q5 <= x_negative_q4;
    y_negative_q5 <= y_negative_q4;
    z_negative_q5 <= z_negative_q4;
    x_shift_q5 <= x_shift_q4;
    y_shift_q5 <= y_shift_q4;
    depth_exponent_q5 <= depth_exponent_q4;
  end

  // Multiply by the reciprocal
  logic        kill_q6;
  logic        clip_q6;
  logic        bad_q6;
  logic [5:0]  outcode_q6;
  logic [39:0] x_product_low_q6;
  logic [39:0] x_product_high_q6;
  logic [39:0] y_product_low_q6;
  logic [39:0] y_product_high_q6;
  logic [23:0] z_quotient_low_q6;
  logic [23:0] z_quotient_high_q6;
  logic        z_zero_q6;
  logic [15:0] offset_x_q6;
  logic [15:0] offset_y_q6;
  logic        x_negative_q6;
  logic        y_negative_q6;
  logic        z_negative_q6;
  logic [5:0]  x_shift_q6;
  logic [5:0]  y_shift_q6;
  logic [9:0]  depth_exponent_q6;

  always_ff @(posedge core_clk) begin
    kill_q6 <= kill_q5;
    clip_q6 <= clip_q5;
    bad_q6 <= bad_q5;
    outcode_q6 <= outcode_q5;
    x_product_low_q6 <= x_scaled_q5 * reciprocal_q5[7:0];
    x_product_high_q6 <= x_scaled_q5 * reciprocal_q5[15:8];
    y_product_low_q6 <= y_scaled_q5 * reciprocal_q5[7:0];
    y_product_high_q6 <= y_scaled_q5 * reciprocal_q5[15:8];
    z_quotient_low_q6 <= z_significand_q5 * reciprocal_q5[7:0];
    z_quotient_high_q6 <= z_significand_q5 * reciprocal_q5[15:8];
    z_zero_q6 <= z_zero_q5;
    offset_x_q6 <= offset_x_q5;
    offset_y_q6 <= offset_y_q5;
    x_negative_q6 <= x_negative_q5;
    y_negative_q6 <= y_negative_q5;
    z_negative_q6 <= z_negative_q5;
    x_shift_q6 <= x_shift_q5;
    y_shift_q6 <= y_shift_q5;
    depth_exponent_q6 <= depth_exponent_q5;
  end

  // Add the product halves
  logic        kill_q7;
  logic        clip_q7;
  logic        bad_q7;
  logic [5:0]  outcode_q7;
  logic [47:0] x_product_q7;
  logic [47:0] y_product_q7;
  logic [31:0] z_quotient_q7;
  logic        z_zero_q7;
  logic [15:0] offset_x_q7;
  logic [15:0] offset_y_q7;
  logic        x_negative_q7;
  logic        y_negative_q7;
  logic        z_negative_q7;
  logic [5:0]  x_shift_q7;
  logic [5:0]  y_shift_q7;
  logic [9:0]  depth_exponent_q7;

  always_ff @(posedge core_clk) begin
    kill_q7 <= kill_q6;
    clip_q7 <= clip_q6;
    bad_q7 <= bad_q6;
    outcode_q7 <= outcode_q6;
    x_product_q7 <= {8'd0, x_product_low_q6} + {x_product_high_q6, 8'd0};
    y_product_q7 <= {8'd0, y_product_low_q6} + {y_product_high_q6, 8'd0};
    z_quotient_q7 <= {8'd0, z_quotient_low_q6} + {z_quotient_high_q6, 8'd0};
    z_zero_q7 <= z_zero_q6;
    offset_x_q7 <= offset_x_q6;
    offset_y_q7 <= offset_y_q6;
    x_negative_q7 <= x_negative_q6;
    y_negative_q7 <= y_negative_q6;
    z_negative_q7 <= z_negative_q6;
    x_shift_q7 <= x_shift_q6;
    y_shift_q7 <= y_shift_q6;
    depth_exponent_q7 <= depth_exponent_q6;
  end

  // Shift to the screen and check the guard band
  logic [47:0]                    x_shifted;
  logic [47:0]                    y_shifted;
  logic                           x_outside;
  logic                           y_outside;
  logic [bin_pkg::COORD_BITS-1:0] x_screen;
  logic [bin_pkg::COORD_BITS-1:0] y_screen;

  always_comb begin
    x_shifted = x_product_q7 >> x_shift_q7;
    y_shifted = y_product_q7 >> y_shift_q7;
    x_outside = x_shifted[47:15] != '0;
    y_outside = y_shifted[47:15] != '0;
    x_screen = {offset_x_q7[15], offset_x_q7} + (x_negative_q7 ? -{2'b00, x_shifted[14:0]} : {2'b00, x_shifted[14:0]});
    y_screen = {offset_y_q7[15], offset_y_q7} + (y_negative_q7 ? -{2'b00, y_shifted[14:0]} : {2'b00, y_shifted[14:0]});
  end

  // Normalize z / w
  logic        z_top;
  logic [9:0]  z_biased;
  logic [22:0] z_fraction;
  logic [31:0] z_depth;

  always_comb begin
    z_top = z_quotient_q7[31];
    z_biased = depth_exponent_q7 + {9'd0, z_top};
    z_fraction = z_top ? z_quotient_q7[30:8] : z_quotient_q7[29:7];
    if (z_zero_q7 || z_biased[9] || z_biased == 10'd0) begin
      z_depth = 32'd0;
    end else if (z_biased >= 10'd255) begin
      z_depth = {z_negative_q7, 31'h7F7FFFFF};
    end else begin
      z_depth = {z_negative_q7, z_biased[7:0], z_fraction};
    end
  end

  // Blank and pack the record
  logic        clip;
  logic        blank;
  logic [73:0] record;

  // A bad vertex takes clip from wle0 alone, because its guard band is never
  // formed. Its outcode is kept as compared.
  always_comb begin
    clip = clip_q7 || (!kill_q7 && (x_outside || y_outside));
    blank = kill_q7 || x_outside || y_outside;
    record = '0;
    record[bin_pkg::VTX_X_LSB +: bin_pkg::COORD_BITS] = blank ? '0 : x_screen;
    record[bin_pkg::VTX_Y_LSB +: bin_pkg::COORD_BITS] = blank ? '0 : y_screen;
    record[bin_pkg::VTX_Z_LSB +: 32] = blank ? 32'd0 : z_depth;
    record[bin_pkg::VTX_CLIP] = clip;
    record[bin_pkg::VTX_BAD] = bad_q7;
    record[bin_pkg::VTX_OUTCODE_LSB +: 6] = outcode_q7;
  end

  // Register the record
  logic [73:0] record_q8;

  always_ff @(posedge core_clk) begin
    record_q8 <= record;
  end

  assign out_valid = valid[LATENCY-1];
  assign out_tag = tag[LATENCY-1];
  assign out_vertex = bin_pkg::VERTEX_BITS'(record_q8);

endmodule
