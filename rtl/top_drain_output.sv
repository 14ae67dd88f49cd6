// Drain table capture and refetch output
module top_drain_output (
  input  logic                raster_clk,
  input  logic                reset_next,
  input  logic                flush_ack_raster,

  input  logic                issue_valid,
  input  logic                slot0_valid,
  input  logic [1:0]          slot0_lane,
  input  logic [5:0]          slot0_bin,
  input  logic [31:0]         slot0_base,
  input  logic                slot1_valid,
  input  logic [1:0]          slot1_lane,
  input  logic [5:0]          slot1_bin,
  input  logic [31:0]         slot1_base,
  input  logic                group_done,
  input  logic [1:0]          group_done_lane,
  output logic                issue_allowed,

  output logic                returned_valid,
  output logic [1:0]          returned_lane,
  input  logic                empty_return,
  input  logic [1:0]          empty_return_lane,

  input  logic [4*64-1:0]     table_a_rdata,
  input  logic [4*64-1:0]     table_b_rdata,

  output logic [19:0]         returned_groups_gray,

  output logic                refetch_valid,
  input  logic                refetch_ready,
  output logic [271:0]        refetch_data
);

  import bin_pkg::*;

  localparam int WORD_DEPTH = 4;

  // The table word is captured as it leaves the SRAM, through the lane multiplexer alone,
  // and the vertex numbers are added up as the word leaves the buffer.
  typedef struct packed {
    logic        valid;
    logic        front;
    logic [5:0]  bin;
    logic [31:0] minz;
    logic [31:0] base;
    logic [7:0]  index2;
    logic [7:0]  index1;
    logic [7:0]  index0;
  } captured_t;

  typedef struct packed {
    captured_t slot1;
    captured_t slot0;
  } word_t;

  logic        drain_reset;
  logic        raster_clear;
  logic        read_valid;
  logic        read_slot0_valid;
  logic [1:0]  read_slot0_lane;
  logic [5:0]  read_slot0_bin;
  logic [31:0] read_slot0_base;
  logic        read_slot1_valid;
  logic [1:0]  read_slot1_lane;
  logic [5:0]  read_slot1_bin;
  logic [31:0] read_slot1_base;
  logic        read_group_done;
  logic [1:0]  read_group_done_lane;

  word_t captured;
  word_t head;
  word_t head_unused;
  logic [$clog2(WORD_DEPTH):0] word_count;
  logic capture;
  logic send;

  function automatic captured_t capture_slot(input logic valid, input logic [5:0] bin,
                                             input logic [31:0] base, input logic [63:0] entry);
    captured_t slot;
    slot.valid = valid;
    slot.front = entry[ENTRY_FRONT];
    slot.bin = bin;
    slot.minz = entry[ENTRY_MINZ_LSB +: 32];
    slot.base = base;
    slot.index0 = entry[ENTRY_INDEX_LSB +: 8];
    slot.index1 = entry[ENTRY_INDEX_LSB + 8 +: 8];
    slot.index2 = entry[ENTRY_INDEX_LSB + 16 +: 8];
    return slot;
  endfunction

  function automatic logic [RSLOT_BITS-1:0] refetch_slot(input captured_t slot);
    logic [RSLOT_BITS-1:0] bits;
    bits = '0;
    if (slot.valid) begin
      bits[RSLOT_VALID] = 1'b1;
      bits[RSLOT_FRONT] = slot.front;
      bits[RSLOT_BIN_LSB +: 6] = slot.bin;
      bits[RSLOT_MINZ_LSB +: 32] = slot.minz;
      bits[RSLOT_V0_LSB +: 32] = slot.base + 32'(slot.index0);
      bits[RSLOT_V1_LSB +: 32] = slot.base + 32'(slot.index1);
      bits[RSLOT_V2_LSB +: 32] = slot.base + 32'(slot.index2);
    end
    return bits;
  endfunction

  // Keep a local copy of the drain reset, and clear the returned counts only while the core
  // side is known to be in its flush
  always_ff @(posedge raster_clk) begin
    drain_reset <= reset_next;
  end

  assign raster_clear = drain_reset && flush_ack_raster;

  // Follow the table reads by one cycle
  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      read_valid <= 1'b0;
      read_slot0_valid <= 1'b0;
      read_slot1_valid <= 1'b0;
      read_group_done <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_slot0_valid <= issue_valid && slot0_valid;
      read_slot1_valid <= issue_valid && slot1_valid;
      read_group_done <= issue_valid && group_done;
    end
    read_slot0_lane <= slot0_lane;
    read_slot0_bin <= slot0_bin;
    read_slot0_base <= slot0_base;
    read_slot1_lane <= slot1_lane;
    read_slot1_bin <= slot1_bin;
    read_slot1_base <= slot1_base;
    read_group_done_lane <= group_done_lane;
  end

  // Capture the table words. Issue only what the word buffer can still take, because
  // a table read cannot be stalled once it has started.
  assign captured.slot0 = capture_slot(read_slot0_valid, read_slot0_bin, read_slot0_base,
                                       table_a_rdata[64*read_slot0_lane +: 64]);
  assign captured.slot1 = capture_slot(read_slot1_valid, read_slot1_bin, read_slot1_base,
                                       table_b_rdata[64*read_slot1_lane +: 64]);

  assign capture = read_slot0_valid;
  assign issue_allowed = 3'(issue_valid) + 3'(read_valid) + 3'(word_count) < 3'(WORD_DEPTH);

  // Keep the words in place: the ready input then moves only the read pointer, not every
  // held bit, and the adders after the read multiplexer still fit the cycle.
  top_drain_fifo #(.WIDTH($bits(word_t)), .DEPTH(WORD_DEPTH), .FIXED_HEAD(1'b0)) u_words (
    .clk       (raster_clk),
    .reset     (drain_reset),
    .push      (capture),
    .push_data (captured),
    .pop_count ({1'b0, send}),
    .count     (word_count),
    .head      (head),
    .second    (head_unused)
  );

  // Count the groups whose last table reads are captured, and the empty groups
  assign returned_valid = !drain_reset && read_group_done;
  assign returned_lane = read_group_done_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_returned
    logic [4:0] returned_binary;

    top_gray_counter #(.WIDTH(5)) u_returned (
      .clk       (raster_clk),
      .clear     (raster_clear),
      .increment ((returned_valid && returned_lane == 2'(lane)) ||
                  (!drain_reset && empty_return && empty_return_lane == 2'(lane))),
      .binary    (returned_binary),
      .gray      (returned_groups_gray[5*lane +: 5])
    );
  end

  // Refetch port
  assign send = word_count != '0 && (!refetch_valid || refetch_ready);

  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      refetch_valid <= 1'b0;
    end else if (send) begin
      refetch_valid <= 1'b1;
    end else if (refetch_ready) begin
      refetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge raster_clk) begin
    if (send) begin
      refetch_data <= {refetch_slot(head.slot1), refetch_slot(head.slot0)};
    end
  end

endmodule
