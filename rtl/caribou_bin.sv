// Caribou-BIN top level
module caribou_bin (
  input  logic          core_clk,
  input  logic          raster_clk,
  input  logic          core_rst_n,
  input  logic          raster_rst_n,

  input  logic          export_valid,
  output logic          export_ready,
  input  logic [1087:0] export_data,

  output logic          refetch_valid,
  input  logic          refetch_ready,
  output logic [271:0]  refetch_data,

  input  logic          scan_en,
  input  logic [51:0]   scan_in,
  output logic [51:0]   scan_out
);

  localparam int RETURN_DEPTH = 8;
  localparam logic [63:0] FULL_MASK = '1;

  // Resets and flush
  logic        core_reset;
  logic        raster_busy;
  logic        flush;
  logic        flush_next;
  logic        flush_ack;
  logic [31:0] header_count;
  logic [31:0] keep_count;
  logic [39:0] first_batch;
  logic        raster_in_reset;
  logic        in_reset_next;
  logic        flush_ack_raster;

  top_reset_ctrl_core u_reset_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .raster_in_reset (raster_in_reset),
    .header_count    (header_count),
    .core_reset      (core_reset),
    .raster_busy     (raster_busy),
    .flush           (flush),
    .flush_next      (flush_next),
    .flush_ack       (flush_ack),
    .keep_count      (keep_count),
    .first_batch     (first_batch)
  );

  top_reset_ctrl_raster u_reset_raster (
    .raster_clk       (raster_clk),
    .raster_rst_n     (raster_rst_n),
    .core_rst_n       (core_rst_n),
    .flush_ack        (flush_ack),
    .raster_in_reset  (raster_in_reset),
    .in_reset_next    (in_reset_next),
    .flush_ack_raster (flush_ack_raster)
  );

  // Export steer
  logic [3:0]    slot_valid;
  logic [3:0]    slot_ready;
  logic [1087:0] slot_data;

  top_export_steer u_export_steer (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .flush        (flush),
    .flush_next   (flush_next),
    .export_valid (export_valid),
    .export_ready (export_ready),
    .export_data  (export_data),
    .slot_valid   (slot_valid),
    .slot_ready   (slot_ready),
    .slot_data    (slot_data),
    .header_count (header_count)
  );

  // Lanes
  logic [3:0]        lane_rst_n;
  logic [3:0]        prim_valid;
  logic [3:0]        prim_ready;
  logic [4*103-1:0]  prim_data;

  // Retime each lane chain at both ends, beside the scan ports
  // The ports sit on the west edge, up to 400 um from the lanes' scan pins, and have half the
  // period on each side, so one stage at each end gives the wire a whole cycle.
  logic [39:0] lane_scan_in;
  logic [39:0] lane_scan_out;

  bin_scan_stage #(.WIDTH(40)) u_scan_stage_in (
    .clk (core_clk),
    .d   (scan_in[39:0]),
    .q   (lane_scan_in)
  );

  bin_scan_stage #(.WIDTH(40)) u_scan_stage_out (
    .clk (core_clk),
    .d   (lane_scan_out),
    .q   (scan_out[39:0])
  );

  // Give each lane its own copy of the reset, a cycle behind, from a flop beside its pins
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {4{!core_reset}};
  end

  bin_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[0]),
    .slot_valid (slot_valid[0]),
    .slot_ready (slot_ready[0]),
    .slot_data  (slot_data[272*0 +: 272]),
    .prim_valid (prim_valid[0]),
    .prim_ready (prim_ready[0]),
    .prim_data  (prim_data[103*0 +: 103]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[10*0 +: 10]),
    .scan_out   (lane_scan_out[10*0 +: 10])
  );

  bin_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[1]),
    .slot_valid (slot_valid[1]),
    .slot_ready (slot_ready[1]),
    .slot_data  (slot_data[272*1 +: 272]),
    .prim_valid (prim_valid[1]),
    .prim_ready (prim_ready[1]),
    .prim_data  (prim_data[103*1 +: 103]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[10*1 +: 10]),
    .scan_out   (lane_scan_out[10*1 +: 10])
  );

  bin_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[2]),
    .slot_valid (slot_valid[2]),
    .slot_ready (slot_ready[2]),
    .slot_data  (slot_data[272*2 +: 272]),
    .prim_valid (prim_valid[2]),
    .prim_ready (prim_ready[2]),
    .prim_data  (prim_data[103*2 +: 103]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[10*2 +: 10]),
    .scan_out   (lane_scan_out[10*2 +: 10])
  );

  bin_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[3]),
    .slot_valid (slot_valid[3]),
    .slot_ready (slot_ready[3]),
    .slot_data  (slot_data[272*3 +: 272]),
    .prim_valid (prim_valid[3]),
    .prim_ready (prim_ready[3]),
    .prim_data  (prim_data[103*3 +: 103]),
    .scan_en    (scan_en),
    .scan_in    (lane_scan_in[10*3 +: 10]),
    .scan_out   (lane_scan_out[10*3 +: 10])
  );

  // Scan of the top's own flops is stitched in layout
  assign scan_out[51:40] = '0;

  // Appenders and bank writes
  logic [3:0]        table_wen;
  logic [4*7-1:0]    table_waddr;
  logic [4*64-1:0]   table_wdata;
  logic [15:0]       queue_wen;
  logic [16*7-1:0]   queue_waddr;
  logic [16*64-1:0]  queue_wdata;
  logic [16*64-1:0]  queue_wmask;
  logic [3:0]        record_valid;
  logic [3:0]        record_ready;
  logic [4*97-1:0]   record_data;
  logic [19:0]       returned_groups_gray;
  logic [19:0]       returned_groups_core;
  logic              return_valid;
  logic              return_ready;
  logic [14:0]       return_data;

  top_bin_writer u_bin_writer (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .flush                (flush),
    .flush_next           (flush_next),
    .scan_en              (scan_en),
    .keep_count           (keep_count),
    .prim_valid           (prim_valid),
    .prim_ready           (prim_ready),
    .prim_data            (prim_data),
    .table_wen            (table_wen),
    .table_waddr          (table_waddr),
    .table_wdata          (table_wdata),
    .queue_wen            (queue_wen),
    .queue_waddr          (queue_waddr),
    .queue_wdata          (queue_wdata),
    .queue_wmask          (queue_wmask),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data),
    .returned_groups_gray (returned_groups_core),
    .return_valid         (return_valid),
    .return_ready         (return_ready),
    .return_data          (return_data)
  );

  // Primitive table, copy A for slot 0 and copy B for slot 1
  logic [3:0]      table_a_ren;
  logic [6:0]      table_a_raddr;
  logic [4*64-1:0] table_a_rdata;
  logic [3:0]      table_b_ren;
  logic [6:0]      table_b_raddr;
  logic [4*64-1:0] table_b_rdata;

  bin_sram u_table_a0 (
    .wclk  (core_clk),
    .wen   (table_wen[0]),
    .waddr (table_waddr[7*0 +: 7]),
    .wdata (table_wdata[64*0 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_a_ren[0]),
    .raddr (table_a_raddr),
    .scan_en (scan_en),
    .rdata (table_a_rdata[64*0 +: 64])
  );

  bin_sram u_table_a1 (
    .wclk  (core_clk),
    .wen   (table_wen[1]),
    .waddr (table_waddr[7*1 +: 7]),
    .wdata (table_wdata[64*1 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_a_ren[1]),
    .raddr (table_a_raddr),
    .scan_en (scan_en),
    .rdata (table_a_rdata[64*1 +: 64])
  );

  bin_sram u_table_a2 (
    .wclk  (core_clk),
    .wen   (table_wen[2]),
    .waddr (table_waddr[7*2 +: 7]),
    .wdata (table_wdata[64*2 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_a_ren[2]),
    .raddr (table_a_raddr),
    .scan_en (scan_en),
    .rdata (table_a_rdata[64*2 +: 64])
  );

  bin_sram u_table_a3 (
    .wclk  (core_clk),
    .wen   (table_wen[3]),
    .waddr (table_waddr[7*3 +: 7]),
    .wdata (table_wdata[64*3 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_a_ren[3]),
    .raddr (table_a_raddr),
    .scan_en (scan_en),
    .rdata (table_a_rdata[64*3 +: 64])
  );

  bin_sram u_table_b0 (
    .wclk  (core_clk),
    .wen   (table_wen[0]),
    .waddr (table_waddr[7*0 +: 7]),
    .wdata (table_wdata[64*0 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_b_ren[0]),
    .raddr (table_b_raddr),
    .scan_en (scan_en),
    .rdata (table_b_rdata[64*0 +: 64])
  );

  bin_sram u_table_b1 (
    .wclk  (core_clk),
    .wen   (table_wen[1]),
    .waddr (table_waddr[7*1 +: 7]),
    .wdata (table_wdata[64*1 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_b_ren[1]),
    .raddr (table_b_raddr),
    .scan_en (scan_en),
    .rdata (table_b_rdata[64*1 +: 64])
  );

  bin_sram u_table_b2 (
    .wclk  (core_clk),
    .wen   (table_wen[2]),
    .waddr (table_waddr[7*2 +: 7]),
    .wdata (table_wdata[64*2 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_b_ren[2]),
    .raddr (table_b_raddr),
    .scan_en (scan_en),
    .rdata (table_b_rdata[64*2 +: 64])
  );

  bin_sram u_table_b3 (
    .wclk  (core_clk),
    .wen   (table_wen[3]),
    .waddr (table_waddr[7*3 +: 7]),
    .wdata (table_wdata[64*3 +: 64]),
    .wmask (FULL_MASK),
    .rclk  (raster_clk),
    .ren   (table_b_ren[3]),
    .raddr (table_b_raddr),
    .scan_en (scan_en),
    .rdata (table_b_rdata[64*3 +: 64])
  );

  // Bin queue banks
  logic [15:0]      queue_ren;
  logic [6:0]       queue_raddr;
  logic [16*64-1:0] queue_rdata;

  bin_sram u_queue0 (
    .wclk  (core_clk),
    .wen   (queue_wen[0]),
    .waddr (queue_waddr[7*0 +: 7]),
    .wdata (queue_wdata[64*0 +: 64]),
    .wmask (queue_wmask[64*0 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[0]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*0 +: 64])
  );

  bin_sram u_queue1 (
    .wclk  (core_clk),
    .wen   (queue_wen[1]),
    .waddr (queue_waddr[7*1 +: 7]),
    .wdata (queue_wdata[64*1 +: 64]),
    .wmask (queue_wmask[64*1 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[1]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*1 +: 64])
  );

  bin_sram u_queue2 (
    .wclk  (core_clk),
    .wen   (queue_wen[2]),
    .waddr (queue_waddr[7*2 +: 7]),
    .wdata (queue_wdata[64*2 +: 64]),
    .wmask (queue_wmask[64*2 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[2]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*2 +: 64])
  );

  bin_sram u_queue3 (
    .wclk  (core_clk),
    .wen   (queue_wen[3]),
    .waddr (queue_waddr[7*3 +: 7]),
    .wdata (queue_wdata[64*3 +: 64]),
    .wmask (queue_wmask[64*3 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[3]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*3 +: 64])
  );

  bin_sram u_queue4 (
    .wclk  (core_clk),
    .wen   (queue_wen[4]),
    .waddr (queue_waddr[7*4 +: 7]),
    .wdata (queue_wdata[64*4 +: 64]),
    .wmask (queue_wmask[64*4 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[4]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*4 +: 64])
  );

  bin_sram u_queue5 (
    .wclk  (core_clk),
    .wen   (queue_wen[5]),
    .waddr (queue_waddr[7*5 +: 7]),
    .wdata (queue_wdata[64*5 +: 64]),
    .wmask (queue_wmask[64*5 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[5]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*5 +: 64])
  );

  bin_sram u_queue6 (
    .wclk  (core_clk),
    .wen   (queue_wen[6]),
    .waddr (queue_waddr[7*6 +: 7]),
    .wdata (queue_wdata[64*6 +: 64]),
    .wmask (queue_wmask[64*6 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[6]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*6 +: 64])
  );

  bin_sram u_queue7 (
    .wclk  (core_clk),
    .wen   (queue_wen[7]),
    .waddr (queue_waddr[7*7 +: 7]),
    .wdata (queue_wdata[64*7 +: 64]),
    .wmask (queue_wmask[64*7 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[7]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*7 +: 64])
  );

  bin_sram u_queue8 (
    .wclk  (core_clk),
    .wen   (queue_wen[8]),
    .waddr (queue_waddr[7*8 +: 7]),
    .wdata (queue_wdata[64*8 +: 64]),
    .wmask (queue_wmask[64*8 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[8]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*8 +: 64])
  );

  bin_sram u_queue9 (
    .wclk  (core_clk),
    .wen   (queue_wen[9]),
    .waddr (queue_waddr[7*9 +: 7]),
    .wdata (queue_wdata[64*9 +: 64]),
    .wmask (queue_wmask[64*9 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[9]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*9 +: 64])
  );

  bin_sram u_queue10 (
    .wclk  (core_clk),
    .wen   (queue_wen[10]),
    .waddr (queue_waddr[7*10 +: 7]),
    .wdata (queue_wdata[64*10 +: 64]),
    .wmask (queue_wmask[64*10 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[10]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*10 +: 64])
  );

  bin_sram u_queue11 (
    .wclk  (core_clk),
    .wen   (queue_wen[11]),
    .waddr (queue_waddr[7*11 +: 7]),
    .wdata (queue_wdata[64*11 +: 64]),
    .wmask (queue_wmask[64*11 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[11]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*11 +: 64])
  );

  bin_sram u_queue12 (
    .wclk  (core_clk),
    .wen   (queue_wen[12]),
    .waddr (queue_waddr[7*12 +: 7]),
    .wdata (queue_wdata[64*12 +: 64]),
    .wmask (queue_wmask[64*12 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[12]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*12 +: 64])
  );

  bin_sram u_queue13 (
    .wclk  (core_clk),
    .wen   (queue_wen[13]),
    .waddr (queue_waddr[7*13 +: 7]),
    .wdata (queue_wdata[64*13 +: 64]),
    .wmask (queue_wmask[64*13 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[13]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*13 +: 64])
  );

  bin_sram u_queue14 (
    .wclk  (core_clk),
    .wen   (queue_wen[14]),
    .waddr (queue_waddr[7*14 +: 7]),
    .wdata (queue_wdata[64*14 +: 64]),
    .wmask (queue_wmask[64*14 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[14]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*14 +: 64])
  );

  bin_sram u_queue15 (
    .wclk  (core_clk),
    .wen   (queue_wen[15]),
    .waddr (queue_waddr[7*15 +: 7]),
    .wdata (queue_wdata[64*15 +: 64]),
    .wmask (queue_wmask[64*15 +: 64]),
    .rclk  (raster_clk),
    .ren   (queue_ren[15]),
    .raddr (queue_raddr),
    .scan_en (scan_en),
    .rdata (queue_rdata[64*15 +: 64])
  );

  // Group records into the raster clock. The appenders offer a record only outside the flush,
  // so no write can meet the pointer clear.
  logic [3:0]      drain_record_valid;
  logic [3:0]      drain_record_ready;
  logic [4*97-1:0] drain_record_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_record
    top_async_fifo #(.WIDTH(97), .DEPTH(16)) u_record_fifo (
      .scan_en          (scan_en),
      .write_clk        (core_clk),
      .write_hold_next  (flush_next),
      .write_other_busy (raster_busy),
      .write_valid      (record_valid[lane]),
      .write_ready      (record_ready[lane]),
      .write_data       (record_data[97*lane +: 97]),
      .write_count      (),
      .read_clk         (raster_clk),
      .read_hold_next   (in_reset_next),
      .read_other_busy  (flush_ack_raster),
      .read_valid       (drain_record_valid[lane]),
      .read_ready       (drain_record_ready[lane]),
      .read_data        (drain_record_data[97*lane +: 97])
    );
  end

  // Read pointers back into the core clock
  logic                          drain_return_valid;
  logic [14:0]                   drain_return_data;
  logic [$clog2(RETURN_DEPTH):0] drain_return_count;

  // The drain reserves room from the count before each fetch, so its write never finds
  // the FIFO full. The read side is held in the flush, as its pointer is cleared before the
  // raster side clears the write pointer and stale entries may show meanwhile.
  top_async_fifo #(.WIDTH(15), .DEPTH(RETURN_DEPTH)) u_return_fifo (
    .scan_en          (scan_en),
    .write_clk        (raster_clk),
    .write_hold_next  (in_reset_next),
    .write_other_busy (flush_ack_raster),
    .write_valid      (drain_return_valid),
    .write_ready      (),
    .write_data       (drain_return_data),
    .write_count      (drain_return_count),
    .read_clk         (core_clk),
    .read_hold_next   (flush_next),
    .read_other_busy  (raster_busy),
    .read_valid       (return_valid),
    .read_ready       (return_ready),
    .read_data        (return_data)
  );

  // Returned group counts into the core clock
  bin_sync #(.WIDTH(5)) u_returned_sync0 (
    .clk (core_clk),
    .d   (returned_groups_gray[5*0 +: 5]),
    .q   (returned_groups_core[5*0 +: 5])
  );

  bin_sync #(.WIDTH(5)) u_returned_sync1 (
    .clk (core_clk),
    .d   (returned_groups_gray[5*1 +: 5]),
    .q   (returned_groups_core[5*1 +: 5])
  );

  bin_sync #(.WIDTH(5)) u_returned_sync2 (
    .clk (core_clk),
    .d   (returned_groups_gray[5*2 +: 5]),
    .q   (returned_groups_core[5*2 +: 5])
  );

  bin_sync #(.WIDTH(5)) u_returned_sync3 (
    .clk (core_clk),
    .d   (returned_groups_gray[5*3 +: 5]),
    .q   (returned_groups_core[5*3 +: 5])
  );

  // Drain
  top_drain #(.RETURN_DEPTH(RETURN_DEPTH)) u_drain (
    .raster_clk           (raster_clk),
    .reset_next           (in_reset_next),
    .flush_ack_raster     (flush_ack_raster),
    .first_batch          (first_batch),
    .record_valid         (drain_record_valid),
    .record_ready         (drain_record_ready),
    .record_data          (drain_record_data),
    .queue_ren            (queue_ren),
    .queue_raddr          (queue_raddr),
    .queue_rdata          (queue_rdata),
    .table_a_ren          (table_a_ren),
    .table_a_raddr        (table_a_raddr),
    .table_a_rdata        (table_a_rdata),
    .table_b_ren          (table_b_ren),
    .table_b_raddr        (table_b_raddr),
    .table_b_rdata        (table_b_rdata),
    .return_valid         (drain_return_valid),
    .return_data          (drain_return_data),
    .return_count         (drain_return_count),
    .returned_groups_gray (returned_groups_gray),
    .refetch_valid        (refetch_valid),
    .refetch_ready        (refetch_ready),
    .refetch_data         (refetch_data)
  );

endmodule
