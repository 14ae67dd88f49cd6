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

  logic [3:0]  waiting;
  logic [3:0]  waiting_second;
  logic [4:0]  ahead [4];
  logic [4:0]  ahead_second [4];
  logic [4:0]  in_flight [4];
  logic [3:0]  lane_returned;
  logic [3:0]  returnable;
  logic [3:0]  empty_take;
  logic [3:0]  empty_leave;
  logic [4:0]  take_count [4];
  logic [4:0]  first_count [4];
  logic [4:0]  second_count [4];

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

  // Load only into an empty holder, and an empty group only while its lane has fewer than
  // two empty groups waiting. Waiting for the last bin to leave costs a cycle per record but
  // keeps the mask search out of the FIFO's read enable.
  assign record_empty = record[63:0] == '0;
  assign load = state == RUN && !skip && record_valid[lane] && !held &&
                !(record_empty && waiting_second[lane]);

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
    end else if (load) begin
      held <= !record_empty;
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

  // Count each lane's non-empty groups that are taken and not yet returned
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_returned[l] = returned_valid && returned_lane == 2'(l);
    end
  end

  always_ff @(posedge raster_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (drain_reset) begin
        in_flight[l] <= '0;
      end else begin
        in_flight[l] <= in_flight[l] + 5'(load && !record_empty && lane == 2'(l))
                                     - 5'(lane_returned[l]);
      end
    end
  end

  // Up to two empty groups a lane wait to be returned, each with the count of its lane's
  // earlier groups not yet returned. The lane's later records are taken meanwhile. Groups
  // of a lane are read in order, so each return of the lane's non-empty group counts down
  // every waiting count that is not yet zero. The older empty group is returned once its
  // count is zero, in a cycle without another return, so each returned count steps once at
  // most. A later group of its lane may be returned first; the returned count is then
  // still no greater than the number of the lane's leading groups that are done, since the
  // waiting empty group needs no read.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      returnable[l] = waiting[l] && ahead[l] == '0;
    end
  end

  assign empty_return = |returnable && !returned_valid;
  assign empty_return_lane = 2'(lowest({4'd0, returnable}));

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      empty_take[l] = load && record_empty && lane == 2'(l);
      empty_leave[l] = empty_return && empty_return_lane == 2'(l);
      take_count[l] = in_flight[l] - 5'(lane_returned[l]);
      first_count[l] = ahead[l] - 5'(lane_returned[l] && ahead[l] != '0);
      second_count[l] = ahead_second[l] - 5'(lane_returned[l] && ahead_second[l] != '0);
    end
  end

  always_ff @(posedge raster_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (drain_reset) begin
        waiting[l] <= 1'b0;
        waiting_second[l] <= 1'b0;
        ahead[l] <= '0;
        ahead_second[l] <= '0;
      end else if (empty_leave[l]) begin
        // The second group moves up. A group taken now finds the second place free, since
        // the load takes no empty group of a lane with two waiting, and moves up with it.
        waiting[l] <= waiting_second[l] || empty_take[l];
        waiting_second[l] <= 1'b0;
        ahead[l] <= waiting_second[l] ? second_count[l] : take_count[l];
        ahead_second[l] <= take_count[l];
      end else if (empty_take[l] && !waiting[l]) begin
        waiting[l] <= 1'b1;
        ahead[l] <= take_count[l];
      end else begin
        ahead[l] <= first_count[l];
        ahead_second[l] <= empty_take[l] ? take_count[l] : second_count[l];
        if (empty_take[l]) begin
          waiting_second[l] <= 1'b1;
        end
      end
    end
  end

endmodule
