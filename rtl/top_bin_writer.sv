// Core-clock side of the bin queues and primitive table
module top_bin_writer
  import bin_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       flush,
  input  logic                       flush_next,
  input  logic                       scan_en,
  input  logic [31:0]                keep_count,
  input  logic [3:0]                 prim_valid,
  output logic [3:0]                 prim_ready,
  input  logic [LANES*PRIM_BITS-1:0] prim_data,
  output logic [3:0]                 table_wen,
  output logic [4*7-1:0]             table_waddr,
  output logic [4*64-1:0]            table_wdata,
  output logic [15:0]                queue_wen,
  output logic [16*7-1:0]            queue_waddr,
  output logic [16*64-1:0]           queue_wdata,
  output logic [16*64-1:0]           queue_wmask,
  output logic [3:0]                 record_valid,
  input  logic [3:0]                 record_ready,
  output logic [4*97-1:0]            record_data,
  input  logic [4*5-1:0]             returned_groups_gray,
  input  logic                       return_valid,
  output logic                       return_ready,
  input  logic [14:0]                return_data
);

  logic hold;

  logic [3:0]  op_valid;
  logic [25:0] op_data [4];
  logic [3:0]  op_taken;
  logic [63:0] close_mask [4];
  logic [3:0]  close_done;

  logic [15:0] lane_request [4];
  logic [15:0] lane_granted [4];
  logic [15:0] lane_window;
  logic [31:0] lane_entry;
  logic [3:0]  bank_grant [16];

  logic        return_held;
  logic [1:0]  return_lane;
  logic [5:0]  return_bin;
  logic [3:0]  return_row;
  logic [1:0]  return_x;
  logic [1:0]  return_y;
  logic [3:0]  return_bank;
  logic [3:0]  return_segment;

  // Keep one copy of the flush for the requests, the banks and the return path, a cycle behind
  // the flush. The appenders hold from the flush's first cycle to a cycle after its end, so they
  // push nothing while this block may still run, and they find its queues empty.
  always_ff @(posedge core_clk) begin
    hold <= flush;
  end

  // Appenders and their request registers
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    top_appender u_appender (
      .core_clk             (core_clk),
      .core_reset           (core_reset),
      .flush_next           (flush_next),
      .scan_en              (scan_en),
      .keep_count           (keep_count[8*lane +: 8]),
      .prim_valid           (prim_valid[lane]),
      .prim_ready           (prim_ready[lane]),
      .prim_data            (prim_data[PRIM_BITS*lane +: PRIM_BITS]),
      .table_wen            (table_wen[lane]),
      .table_waddr          (table_waddr[7*lane +: 7]),
      .table_wdata          (table_wdata[64*lane +: 64]),
      .op_valid             (op_valid[lane]),
      .op_data              (op_data[lane]),
      .op_taken             (op_taken[lane]),
      .close_mask           (close_mask[lane]),
      .close_done           (close_done[lane]),
      .record_valid         (record_valid[lane]),
      .record_ready         (record_ready[lane]),
      .record_data          (record_data[97*lane +: 97]),
      .returned_groups_gray (returned_groups_gray[5*lane +: 5])
    );

    top_lane_request #(.LANE(lane)) u_request (
      .core_clk    (core_clk),
      .hold        (hold),
      .op_valid    (op_valid[lane]),
      .op_data     (op_data[lane]),
      .op_taken    (op_taken[lane]),
      .close_mask  (close_mask[lane]),
      .close_done  (close_done[lane]),
      .request     (lane_request[lane]),
      .window      (lane_window[4*lane +: 4]),
      .entry       (lane_entry[8*lane +: 8]),
      .granted     (lane_granted[lane])
    );

    for (genvar bank = 0; bank < 16; bank++) begin : gen_grant
      assign lane_granted[lane][bank] = bank_grant[bank][lane];
    end
  end

  // Take returned read pointers, one a cycle. They always sit on a row boundary, so the
  // entry bits are dropped.
  assign return_ready = ~hold;

  always_ff @(posedge core_clk) begin
    return_held <= return_valid & ~hold;
    return_lane <= return_data[14:13];
    return_bin <= return_data[12:7];
    return_row <= return_data[6:3];
  end

  assign return_x = return_bin[1:0];
  assign return_y = return_bin[4:3];
  assign return_bank = {2'(return_y + return_lane), 2'(return_x + return_lane)};
  assign return_segment = {return_lane, return_bin[5], return_bin[2]};

  // Queue banks
  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    logic [3:0] request;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_request
      assign request[lane] = lane_request[lane][bank];
    end

    top_queue_bank u_bank (
      .core_clk       (core_clk),
      .hold           (hold),
      .scan_en        (scan_en),
      .request        (request),
      .window         (lane_window),
      .entry          (lane_entry),
      .grant          (bank_grant[bank]),
      .return_hit     (return_held && !hold && return_bank == 4'(bank)),
      .return_segment (return_segment),
      .return_row     (hold ? 4'd0 : return_row),
      .queue_wen      (queue_wen[bank]),
      .queue_waddr    (queue_waddr[7*bank +: 7]),
      .queue_wdata    (queue_wdata[64*bank +: 64]),
      .queue_wmask    (queue_wmask[64*bank +: 64])
    );
  end

endmodule
