// Bin queue drain and refetch port
module top_drain #(
  parameter int RETURN_DEPTH = 8
) (
  input  logic                          raster_clk,
  input  logic                          reset_next,
  input  logic                          flush_ack_raster,
  input  logic [39:0]                   first_batch,

  input  logic [3:0]                    record_valid,
  output logic [3:0]                    record_ready,
  input  logic [4*97-1:0]               record_data,

  output logic [15:0]                   queue_ren,
  output logic [6:0]                    queue_raddr,
  input  logic [16*64-1:0]              queue_rdata,

  output logic [3:0]                    table_a_ren,
  output logic [6:0]                    table_a_raddr,
  input  logic [4*64-1:0]               table_a_rdata,
  output logic [3:0]                    table_b_ren,
  output logic [6:0]                    table_b_raddr,
  input  logic [4*64-1:0]               table_b_rdata,

  output logic                          return_valid,
  output logic [14:0]                   return_data,
  input  logic [$clog2(RETURN_DEPTH):0] return_count,

  output logic [19:0]                   returned_groups_gray,

  output logic                          refetch_valid,
  input  logic                          refetch_ready,
  output logic [271:0]                  refetch_data
);

  localparam int ROW_DEPTH = 4;

  logic        request_valid;
  logic        request_ready;
  logic [1:0]  request_lane;
  logic [5:0]  request_bin;
  logic [31:0] request_base;
  logic        request_last;

  logic        row_valid;
  logic [55:0] row_entries;
  logic [2:0]  row_last;
  logic [1:0]  row_lane;
  logic [5:0]  row_bin;
  logic [31:0] row_base;
  logic        row_group_end;
  logic [$clog2(ROW_DEPTH):0] row_count;

  logic        issue_allowed;
  logic        issue_valid;
  logic        slot0_valid;
  logic [1:0]  slot0_lane;
  logic [5:0]  slot0_bin;
  logic [31:0] slot0_base;
  logic        slot1_valid;
  logic [1:0]  slot1_lane;
  logic [5:0]  slot1_bin;
  logic [31:0] slot1_base;
  logic        group_done;
  logic [1:0]  group_done_lane;
  logic        returned_valid;
  logic [1:0]  returned_lane;
  logic        empty_return;
  logic [1:0]  empty_return_lane;

  top_drain_order u_order (
    .raster_clk       (raster_clk),
    .reset_next       (reset_next),
    .flush_ack_raster (flush_ack_raster),
    .first_batch      (first_batch),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data),
    .returned_valid   (returned_valid),
    .returned_lane    (returned_lane),
    .empty_return     (empty_return),
    .empty_return_lane(empty_return_lane),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_lane     (request_lane),
    .request_bin      (request_bin),
    .request_base     (request_base),
    .request_last     (request_last)
  );

  top_drain_fetch #(.ROW_DEPTH(ROW_DEPTH), .RETURN_DEPTH(RETURN_DEPTH)) u_fetch (
    .raster_clk    (raster_clk),
    .reset_next    (reset_next),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_lane  (request_lane),
    .request_bin   (request_bin),
    .request_base  (request_base),
    .request_last  (request_last),
    .queue_ren     (queue_ren),
    .queue_raddr   (queue_raddr),
    .queue_rdata   (queue_rdata),
    .row_valid     (row_valid),
    .row_entries   (row_entries),
    .row_last      (row_last),
    .row_lane      (row_lane),
    .row_bin       (row_bin),
    .row_base      (row_base),
    .row_group_end (row_group_end),
    .row_count     (row_count),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_count  (return_count)
  );

  top_drain_unpack #(.ROW_DEPTH(ROW_DEPTH)) u_unpack (
    .raster_clk      (raster_clk),
    .reset_next      (reset_next),
    .row_valid       (row_valid),
    .row_entries     (row_entries),
    .row_last        (row_last),
    .row_lane        (row_lane),
    .row_bin         (row_bin),
    .row_base        (row_base),
    .row_group_end   (row_group_end),
    .row_count       (row_count),
    .issue_allowed   (issue_allowed),
    .table_a_ren     (table_a_ren),
    .table_a_raddr   (table_a_raddr),
    .table_b_ren     (table_b_ren),
    .table_b_raddr   (table_b_raddr),
    .issue_valid     (issue_valid),
    .slot0_valid     (slot0_valid),
    .slot0_lane      (slot0_lane),
    .slot0_bin       (slot0_bin),
    .slot0_base      (slot0_base),
    .slot1_valid     (slot1_valid),
    .slot1_lane      (slot1_lane),
    .slot1_bin       (slot1_bin),
    .slot1_base      (slot1_base),
    .group_done      (group_done),
    .group_done_lane (group_done_lane)
  );

  top_drain_output u_output (
    .raster_clk           (raster_clk),
    .reset_next           (reset_next),
    .flush_ack_raster     (flush_ack_raster),
    .issue_valid          (issue_valid),
    .slot0_valid          (slot0_valid),
    .slot0_lane           (slot0_lane),
    .slot0_bin            (slot0_bin),
    .slot0_base           (slot0_base),
    .slot1_valid          (slot1_valid),
    .slot1_lane           (slot1_lane),
    .slot1_bin            (slot1_bin),
    .slot1_base           (slot1_base),
    .group_done           (group_done),
    .group_done_lane      (group_done_lane),
    .issue_allowed        (issue_allowed),
    .returned_valid       (returned_valid),
    .returned_lane        (returned_lane),
    .empty_return         (empty_return),
    .empty_return_lane    (empty_return_lane),
    .table_a_rdata        (table_a_rdata),
    .table_b_rdata        (table_b_rdata),
    .returned_groups_gray (returned_groups_gray),
    .refetch_valid        (refetch_valid),
    .refetch_ready        (refetch_ready),
    .refetch_data         (refetch_data)
  );

endmodule
