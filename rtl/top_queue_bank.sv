// Bin-queue bank: arbiter, segment pointers and write port
module top_queue_bank (
  input  logic        core_clk,
  input  logic        hold,
  input  logic        scan_en,

  input  logic [3:0]  request,
  input  logic [15:0] window,
  input  logic [31:0] entry,
  output logic [3:0]  grant,

  input  logic        return_hit,
  input  logic [3:0]  return_segment,
  input  logic [3:0]  return_row,

  output logic        queue_wen,
  output logic [6:0]  queue_waddr,
  output logic [63:0] queue_wdata,
  output logic [63:0] queue_wmask
);

  logic [1:0] turn;
  logic [3:0] chosen;
  logic [1:0] chosen_lane;
  logic [3:0] blocked;
  logic [15:0] select;
  logic [15:0] returned;

  logic [5:0] lane_target [4];
  logic [6:0] lane_next [4];
  logic [3:0] lane_segment [4];

  logic [3:0] segment;
  logic close;
  logic [6:0] index;
  logic [5:0] target;
  logic [6:0] next_pointer;
  logic [6:0] write_value;

  logic [6:0] write_pointers [16];
  logic [3:0] read_rows [16];

  logic command_wen;
  logic [6:0] command_row;
  logic [7:0] command_entry;
  logic [2:0] command_byte;

  // Choose one lane in rotation
  always_comb begin
    chosen = '0;
    chosen_lane = turn;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(turn + 2'(step))]) begin
        chosen = '0;
        chosen[2'(turn + 2'(step))] = 1'b1;
        chosen_lane = 2'(turn + 2'(step));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold) begin
      turn <= '0;
    end else if (|chosen) begin
      turn <= chosen_lane + 2'd1;
    end
  end

  // Work out each lane's write while the arbiter runs. A flag write goes back to the last
  // entry of the group and rounds the pointer up to the next row, so the next group starts
  // on a fresh row. Returned read pointers sit on a row boundary, so only their row and
  // wrap bit are kept, and a segment is full when the write pointer is 64 entries ahead of
  // that row. A lane whose segment is full loses its turn without writing. Flag writes take
  // no new entry and the rounding cannot pass the returned row, so they are never held.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [3:0] seg;
    logic [6:0] pointer;
    logic [3:0] read_row;
    logic lane_close;

    // Select by the one-hot window
    always_comb begin
      seg = '0;
      pointer = '0;
      read_row = '0;
      for (int w = 0; w < 4; w++) begin
        seg |= window[4*lane + w] ? 4'(4 * lane + w) : 4'd0;
        pointer |= window[4*lane + w] ? write_pointers[4*lane + w] : 7'd0;
        read_row |= window[4*lane + w] ? read_rows[4*lane + w] : 4'd0;
      end
    end

    assign lane_close = entry[8*lane + 7];
    assign lane_segment[lane] = seg;
    assign blocked[lane] = ~lane_close && pointer[2:0] == 3'd0 && pointer[6:3] == {~read_row[3], read_row[2:0]};

    always_comb begin
      if (lane_close) begin
        lane_target[lane] = pointer[5:0] - 6'd1;
        lane_next[lane] = pointer[2:0] == 3'd0 ? pointer : {pointer[6:3] + 4'd1, 3'd0};
      end else begin
        lane_target[lane] = pointer[5:0];
        lane_next[lane] = pointer + 7'd1;
      end
    end
  end

  assign grant = chosen & ~blocked;

  always_comb begin
    segment = '0;
    close = 1'b0;
    index = '0;
    target = '0;
    next_pointer = '0;
    for (int lane = 0; lane < 4; lane++) begin
      segment |= chosen[lane] ? lane_segment[lane] : 4'd0;
      close |= chosen[lane] & entry[8*lane + 7];
      index |= chosen[lane] ? entry[8*lane +: 7] : 7'd0;
      target |= chosen[lane] ? lane_target[lane] : 6'd0;
      next_pointer |= chosen[lane] ? lane_next[lane] : 7'd0;
    end
  end

  // Update the granted segment
  for (genvar seg = 0; seg < 16; seg++) begin : gen_select
    assign select[seg] = grant[seg / 4] & window[seg];
    assign returned[seg] = return_hit && return_segment == 4'(seg);
  end

  assign write_value = hold ? 7'd0 : next_pointer;

  for (genvar seg = 0; seg < 16; seg++) begin : gen_segment
    top_gated_register #(.WIDTH(7)) u_write_pointer (
      .clk     (core_clk),
      .enable  (select[seg] | hold),
      .scan_en (scan_en),
      .d       (write_value),
      .q       (write_pointers[seg])
    );

    top_gated_register #(.WIDTH(4)) u_read_row (
      .clk     (core_clk),
      .enable  (returned[seg] | hold),
      .scan_en (scan_en),
      .d       (return_row),
      .q       (read_rows[seg])
    );
  end

  // Register the SRAM write. A flag write takes bit 7 of its byte alone.
  always_ff @(posedge core_clk) begin
    command_wen <= ~hold & (|grant);
    command_row <= {segment, target[5:3]};
    command_entry <= {close, index};
    command_byte <= target[2:0];
  end

  // Register the write once more beside the SRAM, so the long wire from the central block runs
  // between two flops and has no SRAM setup to meet. The byte mask is decoded after this flop.
  // The group's record still leaves after this write, since the appender hears of the last
  // write two cycles late and settles a cycle.
  logic       port_wen;
  logic [6:0] port_row;
  logic [7:0] port_entry;
  logic [2:0] port_byte;
  logic [7:0] port_select;

  always_ff @(posedge core_clk) begin
    port_wen <= command_wen;
    port_row <= command_row;
    port_entry <= command_entry;
    port_byte <= command_byte;
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_mask
    assign port_select[byte_index] = port_byte == 3'(byte_index);
    assign queue_wmask[8*byte_index +: 8] = {port_select[byte_index], {7{port_select[byte_index] & ~port_entry[7]}}};
  end

  assign queue_wen = port_wen;
  assign queue_waddr = port_row;
  assign queue_wdata = {8{port_entry}};

endmodule
