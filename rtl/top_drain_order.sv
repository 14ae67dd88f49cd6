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

  localparam int LIST_BITS = $clog2(bin_pkg::GROUP_CAP) + 1;

  logic [bin_pkg::GROUP_CAP-1:0] taken_empty [4];
  logic [LIST_BITS-1:0] taken_count [4];
  logic [3:0]  lane_returned;
  logic [3:0]  returnable;
  logic [3:0]  lane_take;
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

  // Take a returned group out of a lane's list and append a taken one
  function automatic logic [bin_pkg::GROUP_CAP-1:0] next_list(
      input logic [bin_pkg::GROUP_CAP-1:0] list,
      input logic [LIST_BITS-1:0]          count,
      input logic                          returned,
      input logic                          left,
      input logic                          taken,
      input logic                          empty);
    logic [bin_pkg::GROUP_CAP:0] shifted;
    logic [LIST_BITS-1:0]        position;
    logic [LIST_BITS-1:0]        tail;

    position = '0;
    if (!left) begin
      for (int i = bin_pkg::GROUP_CAP - 1; i >= 0; i--) begin
        if (!list[i]) position = LIST_BITS'(i);
      end
    end

    shifted = {1'b0, list};
    if (returned || left) begin
      for (int i = 0; i < bin_pkg::GROUP_CAP; i++) begin
        if (LIST_BITS'(i) >= position) begin
          shifted[i] = shifted[i+1];
        end
      end
    end

    tail = count - LIST_BITS'(returned || left);
    if (taken && empty) begin
      shifted[tail] = 1'b1;
    end
    return shifted[bin_pkg::GROUP_CAP-1:0];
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

  // Find each lane's events
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_returned[l] = returned_valid && returned_lane == 2'(l);
      lane_take[l] = load && lane == 2'(l);
      empty_leave[l] = empty_return && empty_return_lane == 2'(l);
    end
  end

  // Keep each lane's groups that are taken and not yet returned, in order, one bit a group
  // that is set for an empty group. The list is as long as the group cap, which counts empty
  // groups too, so it never fills and an empty record is never held back. A returned
  // non-empty group is the lane's oldest one in the list, since groups of a lane are read in
  // order, and it leaves the list wherever it stands. Bits above the list are kept at zero.
  always_ff @(posedge raster_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (drain_reset) begin
        taken_empty[l] <= '0;
        taken_count[l] <= '0;
      end else begin
        taken_empty[l] <= next_list(taken_empty[l], taken_count[l], lane_returned[l], empty_leave[l],
                                    lane_take[l], record_empty);
        taken_count[l] <= taken_count[l] - LIST_BITS'(lane_returned[l] || empty_leave[l])
                                         + LIST_BITS'(lane_take[l]);
      end
    end
  end

  // Return the oldest empty group of a lane once it heads the list, in a cycle without
  // another return. A later group of the lane may be returned first; the returned count
  // then still never exceeds the number of the lane's leading groups that are done, since
  // the empty group needs no read.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      returnable[l] = taken_empty[l][0];
    end
  end

  assign empty_return = |returnable && !returned_valid;
  assign empty_return_lane = 2'(lowest({4'd0, returnable}));

endmodule
