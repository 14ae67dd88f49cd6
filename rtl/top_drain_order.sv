// Drain batch order and bin requests
module top_drain_order (
  input  logic            raster_clk,
  input  logic            reset_next,
  input  logic            flush_ack_raster,
  input  logic [39:0]     first_batch,

  input  logic [3:0]      record_valid,
  output logic [3:0]      record_ready,
  input  logic [4*97-1:0] record_data,

  input  logic            returned_valid,
  input  logic [1:0]      returned_lane,
  output logic            empty_return,
  output logic [1:0]      empty_return_lane,

  output logic            request_valid,
  input  logic            request_ready,
  output logic [1:0]      request_lane,
  output logic [5:0]      request_bin,
  output logic [31:0]     request_base,
  output logic            request_last
);

  localparam int REQUEST_BITS = 2 + 6 + 32 + 1;
  localparam int REQUEST_DEPTH = 4;

  typedef enum logic [1:0] {
    WAIT_ACK,
    START,
    RUN
  } state_t;

  logic drain_reset;
  state_t state;
  logic [9:0] first [4];
  logic [9:0] batch;
  logic [3:0] pending;

  logic        held;
  logic [1:0]  held_lane;
  logic [31:0] held_base;
  logic [63:0] held_mask;

  logic [1:0]  lane;
  logic        skip;
  logic        catch_up;
  logic [96:0] record;
  logic        record_empty;
  logic        load;

  localparam int COUNT_BITS = $clog2(bin_pkg::GROUP_CAP) + 2;

  logic [COUNT_BITS-1:0] taken [4];
  logic [COUNT_BITS-1:0] returned [4];
  logic [COUNT_BITS-1:0] empty_due [4];
  logic [COUNT_BITS-1:0] empty_gap [4];
  logic [$clog2(bin_pkg::GROUP_CAP):0] empty_count [4];
  logic [3:0]  lane_returned;
  logic [3:0]  returnable;
  logic [3:0]  empty_take;
  logic [3:0]  empty_leave;

  logic [7:0]  group_any;
  logic [2:0]  group;
  logic [7:0]  group_mask;
  logic [5:0]  bin;
  logic [63:0] mask_rest;
  logic        push;
  logic        finish;

  logic [2:0]  request_count;
  logic [REQUEST_BITS-1:0] request_head;
  logic [REQUEST_BITS-1:0] request_unused;

  function automatic logic [9:0] earlier(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference[9] ? a : b;
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) index = 3'(i);
    end
    return index;
  endfunction

  // Keep a local copy of the drain reset
  always_ff @(posedge raster_clk) begin
    drain_reset <= reset_next;
  end

  // Latch the first batches once the core side has left its flush
  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      state <= WAIT_ACK;
    end else begin
      case (state)
        WAIT_ACK: if (!flush_ack_raster) state <= START;
        START:    state <= RUN;
        default:  state <= RUN;
      endcase
    end
  end

  always_ff @(posedge raster_clk) begin
    if (state == WAIT_ACK && !flush_ack_raster) begin
      for (int l = 0; l < 4; l++) begin
        first[l] <= first_batch[10*l +: 10];
      end
    end
  end

  // Step through the batches. A lane's batches below its first batch were dropped in the
  // flush; a flag per lane, cleared when the count meets that first batch, marks them, so
  // the test holds however far the count runs on.
  assign lane = batch[1:0];
  assign catch_up = pending[lane] && batch == first[lane];
  assign skip = state == RUN && pending[lane] && batch != first[lane];
  assign record = record_data[97*lane +: 97];

  // Take a non-empty record only into an empty holder, and an empty record at once. Waiting
  // for the last bin to leave costs a cycle per non-empty record but keeps the mask search out
  // of the FIFO's read enable. An empty record needs no holder, so the empty groups behind a
  // group are taken while its bins are still handed out.
  assign record_empty = record[63:0] == '0;
  assign load = state == RUN && !skip && record_valid[lane] && (record_empty || !held);

  always_comb begin
    record_ready = '0;
    record_ready[lane] = load;
  end

  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      pending <= '0;
    end else if (state == START) begin
      batch <= earlier(earlier(first[0], first[1]), earlier(first[2], first[3]));
      pending <= 4'b1111;
    end else if (state == RUN) begin
      if (catch_up) begin
        pending[lane] <= 1'b0;
      end
      if (skip || (load && record[96])) begin
        batch <= batch + 10'd1;
      end
    end
  end

  // Hold one record and hand out its bins in order
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |held_mask[8*g +: 8];
    end
  end

  assign group = lowest(group_any);
  assign group_mask = held_mask[8*group +: 8];
  assign bin = {group, lowest(group_mask)};
  assign mask_rest = held_mask & ~(64'd1 << bin);
  assign push = held && request_count < 3'(REQUEST_DEPTH);
  assign finish = push && mask_rest == '0;

  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      held <= 1'b0;
    end else if (load && !record_empty) begin
      held <= 1'b1;
      held_lane <= lane;
      held_base <= record[95:64];
      held_mask <= record[63:0];
    end else if (finish) begin
      held <= 1'b0;
    end else if (push) begin
      held_mask <= mask_rest;
    end
  end

  // Keep the requests in place, so the fetch's late ready moves a pointer rather than every bit
  top_drain_fifo #(.WIDTH(REQUEST_BITS), .DEPTH(REQUEST_DEPTH), .FIXED_HEAD(1'b0)) u_requests (
    .clk       (raster_clk),
    .reset     (drain_reset),
    .push      (push),
    .push_data ({held_lane, bin, held_base, mask_rest == '0}),
    .pop_count ({1'b0, request_valid && request_ready}),
    .count     (request_count),
    .head      (request_head),
    .second    (request_unused)
  );

  assign request_valid = request_count != '0;
  assign {request_lane, request_bin, request_base, request_last} = request_head;

  // Count each lane's non-empty groups taken and returned
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_returned[l] = returned_valid && returned_lane == 2'(l);
      empty_take[l] = load && record_empty && lane == 2'(l);
      empty_leave[l] = empty_return && empty_return_lane == 2'(l);
    end
  end

  always_ff @(posedge raster_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (drain_reset) begin
        taken[l] <= '0;
        returned[l] <= '0;
      end else begin
        taken[l] <= taken[l] + COUNT_BITS'(load && !record_empty && lane == 2'(l));
        returned[l] <= returned[l] + COUNT_BITS'(lane_returned[l]);
      end
    end
  end

  // Queue each lane's empty groups with the count of the lane's groups taken before them.
  // The queue is as deep as the group cap, which counts empty groups too, so it never fills
  // and an empty record is never held back. The counts are two bits wider than the cap needs,
  // so the distance between the returned count and a due count, which lies within the cap
  // either way, keeps its sign.
  for (genvar l = 0; l < 4; l++) begin : g_empty
    logic [COUNT_BITS-1:0] empty_unused;

    top_drain_fifo #(.WIDTH(COUNT_BITS), .DEPTH(bin_pkg::GROUP_CAP), .FIXED_HEAD(1'b0)) u_empty (
      .clk       (raster_clk),
      .reset     (drain_reset),
      .push      (empty_take[l]),
      .push_data (taken[l]),
      .pop_count ({1'b0, empty_leave[l]}),
      .count     (empty_count[l]),
      .head      (empty_due[l]),
      .second    (empty_unused)
    );

    assign empty_gap[l] = returned[l] - empty_due[l];
    assign returnable[l] = empty_count[l] != '0 && !empty_gap[l][COUNT_BITS-1];
  end

  // Return the oldest empty group of a lane once every earlier group of the lane has been
  // returned, in a cycle without another return. Groups of a lane are read in order, so the
  // lane's returned count reaching the due count means exactly that. A later group of the
  // lane may be returned first; the returned count then still never exceeds the number of
  // the lane's leading groups that are done, since the empty group needs no read.
  assign empty_return = |returnable && !returned_valid;
  assign empty_return_lane = 2'(lowest({4'd0, returnable}));

endmodule
