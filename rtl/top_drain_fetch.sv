// Drain row fetch from the bin queues
module top_drain_fetch #(
  parameter int ROW_DEPTH = 4,
  parameter int RETURN_DEPTH = 8
) (
  input  logic                          raster_clk,
  input  logic                          reset_next,

  input  logic                          request_valid,
  output logic                          request_ready,
  input  logic [1:0]                    request_lane,
  input  logic [5:0]                    request_bin,
  input  logic [31:0]                   request_base,
  input  logic                          request_last,

  output logic [15:0]                   queue_ren,
  output logic [6:0]                    queue_raddr,
  input  logic [16*64-1:0]              queue_rdata,

  output logic                          row_valid,
  output logic [55:0]                   row_entries,
  output logic [2:0]                    row_last,
  output logic [1:0]                    row_lane,
  output logic [5:0]                    row_bin,
  output logic [31:0]                   row_base,
  output logic                          row_group_end,
  input  logic [$clog2(ROW_DEPTH):0]    row_count,

  output logic                          return_valid,
  output logic [14:0]                   return_data,
  input  logic [$clog2(RETURN_DEPTH):0] return_count
);

  // One read in flight: the fetch fires, the row arrives in the next cycle, and only
  // then is it known whether the run goes on, because a read past the flagged row
  // could meet the core's write of the next group. Only the flag bits of the row decide
  // that within the cycle; the whole row is captured through the bank multiplexer and
  // passed on a cycle later.
  typedef struct packed {
    logic [1:0]  lane;
    logic [5:0]  bin;
    logic [31:0] base;
    logic        last;
    logic [3:0]  row;
    logic [15:0] bank;
  } fetch_t;

  localparam int ROW_COUNT_BITS = $clog2(ROW_DEPTH) + 1;
  localparam int RETURN_COUNT_BITS = $clog2(RETURN_DEPTH) + 1;

  logic drain_reset;
  fetch_t fetch;
  fetch_t fetch_go;
  fetch_t fetch_stop;
  logic   fetch_went_on;
  fetch_t data;
  fetch_t captured;
  fetch_t hold;
  fetch_t next;
  fetch_t from_request;
  fetch_t from_data;

  logic fetch_fire;
  logic data_valid;
  logic captured_valid;
  logic captured_flagged;
  logic hold_valid;

  logic        update_valid;
  logic [1:0]  update_lane;
  logic [5:0]  update_bin;
  logic [3:0]  update_row;

  // Read pointers per lane and bin, as wrap bit and row: a run always starts on a fresh
  // row, so the entry bits are 0. A pointer not yet written reads as 0, so only the
  // known bits need a reset.
  logic [3:0]   pointer [256];
  logic [255:0] pointer_known;

  logic [63:0] selected_row;
  logic [63:0] row_data;
  logic [7:0]  row_flags;
  logic [7:0]  flags;
  logic        flagged;
  logic        run_goes_on;
  logic        take_request;
  logic        stop_fire;
  fetch_t      stop_next;
  logic [15:0] stop_bank;
  logic [15:0] go_bank;
  logic [15:0] next_bank;
  logic        room;
  logic        fire;
  logic [7:0]  request_index;
  logic [3:0]  request_row;

  function automatic logic [15:0] bank_of(input logic [1:0] lane, input logic [5:0] bin);
    logic [1:0] column;
    logic [1:0] line;
    column = bin[1:0] + lane;
    line = bin[4:3] + lane;
    return 16'd1 << {line, column};
  endfunction

  function automatic logic [2:0] first_flag(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) index = 3'(i);
    end
    return index;
  endfunction

  // Keep a local copy of the drain reset
  always_ff @(posedge raster_clk) begin
    drain_reset <= reset_next;
  end

  // Select the flags of the row of the bank read last cycle
  always_comb begin
    selected_row = '0;
    for (int b = 0; b < 16; b++) begin
      selected_row |= queue_rdata[64*b +: 64] & {64{data.bank[b]}};
    end
    for (int e = 0; e < 8; e++) begin
      flags[e] = selected_row[8*e + 7];
    end
  end

  assign flagged = |flags;
  assign run_goes_on = data_valid && !flagged;

  // Capture the row and hand it on
  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= data_valid;
    end
    captured <= data;
    captured_flagged <= flagged;
    row_data <= selected_row;
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      row_flags[e] = row_data[8*e + 7];
      row_entries[7*e +: 7] = row_data[8*e +: 7];
    end
  end

  assign row_valid = captured_valid;
  assign row_last = first_flag(row_flags);
  assign row_lane = captured.lane;
  assign row_bin = captured.bin;
  assign row_base = captured.base;
  assign row_group_end = captured.last && captured_flagged;

  // Look up the segment's read pointer, passing on the update still in flight
  assign request_index = {request_lane, request_bin};

  always_comb begin
    if (data_valid && {data.lane, data.bin} == request_index) begin
      request_row = data.row + 4'd1;
    end else if (update_valid && {update_lane, update_bin} == request_index) begin
      request_row = update_row;
    end else if (pointer_known[request_index]) begin
      request_row = pointer[request_index];
    end else begin
      request_row = '0;
    end
  end

  always_comb begin
    from_request.lane = request_lane;
    from_request.bin = request_bin;
    from_request.base = request_base;
    from_request.last = request_last;
    from_request.row = request_row;
    from_request.bank = bank_of(request_lane, request_bin);

    from_data = data;
    from_data.row = data.row + 4'd1;
  end

  // Fire when the row and the return it may bring both have room
  assign room = row_count + ROW_COUNT_BITS'(data_valid) + ROW_COUNT_BITS'(captured_valid)
                  < ROW_COUNT_BITS'(ROW_DEPTH) &&
                return_count + RETURN_COUNT_BITS'(update_valid) + RETURN_COUNT_BITS'(data_valid)
                  < RETURN_COUNT_BITS'(RETURN_DEPTH);
  // Work out both outcomes before the row's flags arrive, and let the flags pick one last
  assign take_request = !fetch_fire && !hold_valid && request_valid;
  assign stop_fire = ((hold_valid && !fetch_fire) || take_request) && room;
  assign stop_next = hold_valid ? hold : from_request;
  assign stop_bank = stop_fire ? stop_next.bank : '0;
  assign go_bank = room ? from_data.bank : '0;

  assign fire = run_goes_on ? room : stop_fire;
  assign next = run_goes_on ? from_data : stop_next;
  assign next_bank = run_goes_on ? go_bank : stop_bank;
  assign request_ready = !run_goes_on && take_request && room;

  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      fetch_fire <= 1'b0;
      data_valid <= 1'b0;
      hold_valid <= 1'b0;
      queue_ren <= '0;
    end else begin
      fetch_fire <= fire;
      data_valid <= fetch_fire;
      queue_ren <= next_bank;
      if (run_goes_on && !fire) begin
        hold_valid <= 1'b1;
      end else if (fire) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Address the segment of the lane's bin, then the row. Both outcomes' fetch details are kept,
  // with the flags' choice in one flop, so the late flags of the row drive only the address, the
  // read enables and that flop. The details are loaded every cycle, since only a fire enables
  // the read and marks them valid.
  always_ff @(posedge raster_clk) begin
    fetch_go <= from_data;
    fetch_stop <= stop_next;
    fetch_went_on <= run_goes_on;
    queue_raddr <= {next.lane, next.bin[5], next.bin[2], next.row[2:0]};
    data <= fetch;
    if (!hold_valid) begin
      hold <= from_data;
    end
  end

  assign fetch = fetch_went_on ? fetch_go : fetch_stop;

  // Move the read pointer past the flagged row and tell the core side
  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= data_valid && flagged;
    end
    update_lane <= data.lane;
    update_bin <= data.bin;
    update_row <= data.row + 4'd1;
  end

  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      pointer_known <= '0;
    end else if (update_valid) begin
      pointer_known[{update_lane, update_bin}] <= 1'b1;
    end
  end

  always_ff @(posedge raster_clk) begin
    if (update_valid) begin
      pointer[{update_lane, update_bin}] <= update_row;
    end
  end

  assign return_valid = update_valid;
  assign return_data = {update_lane, update_bin, update_row, 3'b000};

endmodule
