// Bin write requests of one lane
module top_lane_request
  import bin_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            core_clk,
  input  logic            hold,

  input  logic            op_push,
  input  logic            op_close,
  input  logic [7:0]      op_columns,
  input  logic [7:0]      op_rows,
  input  logic [6:0]      op_index,
  input  logic [1:0]      op_window,
  output logic            op_room_one,
  output logic            op_room_two,
  input  logic [BINS-1:0] close_mask,
  output logic            close_done,

  output logic [15:0]     request,
  output logic [3:0]      window,
  output logic [7:0]      entry,
  input  logic [15:0]     granted
);

  logic [1:0] count;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [25:0] queued [3];
  logic [25:0] head;

  logic head_close;
  logic [1:0] head_window;
  logic [6:0] head_index;
  logic [7:0] head_rows;
  logic [7:0] head_columns;
  logic [63:0] fresh;

  logic [63:0] pending;
  logic [15:0] current;
  logic current_close;
  logic [6:0] current_index;
  logic [3:0] later;
  logic [3:0] busy_later;
  logic [3:0] next_window;
  logic [15:0] remaining;
  logic window_clear;
  logic has_later;
  logic done;
  logic load;

  // Hold three operations in front of the request register. The appender judges its next
  // cycle by the room left without this cycle's load, which needs the third place to keep
  // one operation a cycle.
  assign op_room_one = count != 2'd3;
  assign op_room_two = ~count[1];
  assign load = done && count != 2'd0;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      count <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      count <= count + 2'(op_push) - 2'(load);
      if (op_push) begin
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      end
      if (load) begin
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      end
    end
  end

  // Store each operation in its place and read the oldest
  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    always_ff @(posedge core_clk) begin
      if (op_push && write_slot == 2'(slot)) begin
        queued[slot] <= {op_close, op_window, op_index, op_rows, op_columns};
      end
    end
  end

  assign head = read_slot == 2'd2 ? queued[2] : read_slot[0] ? queued[1] : queued[0];
  assign {head_close, head_window, head_index, head_rows, head_columns} = head;

  // Spread the operation over windows and banks. Bit 16*w+b is the bin of window w that
  // this lane keeps in bank b.
  for (genvar w = 0; w < 4; w++) begin : gen_window
    for (genvar b = 0; b < 16; b++) begin : gen_bank
      localparam int X = 4 * (w % 2) + ((b % 4 - LANE + 4) % 4);
      localparam int Y = 4 * (w / 2) + ((b / 4 - LANE + 4) % 4);
      assign fresh[16*w + b] = head_close ? close_mask[8*Y + X] : head_columns[X] & head_rows[Y];
    end
  end

  // Find the next window with work; the windows before the current one are already done
  for (genvar w = 0; w < 4; w++) begin : gen_later
    assign later[w] = |window[w:0] && !window[w];
    assign busy_later[w] = later[w] && |pending[16*w +: 16];
  end

  always_comb begin
    next_window = '0;
    for (int w = 3; w >= 0; w--) begin
      if (busy_later[w]) next_window = 4'b0001 << w;
    end
  end

  assign has_later = |busy_later;

  // Offer the current window to the banks
  assign request = current;
  assign entry = {current_close, current_index};
  assign remaining = current & ~granted;
  assign window_clear = ~|remaining;
  assign done = window_clear & ~has_later;
  assign close_done = done & current_close;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      current <= '0;
      pending <= '0;
      window <= 4'b0001;
      current_close <= 1'b0;
    end else if (done) begin
      if (load) begin
        current <= fresh[16*head_window +: 16];
        pending <= fresh;
        window <= 4'b0001 << head_window;
        current_close <= head_close;
      end else begin
        current <= '0;
        pending <= '0;
        current_close <= 1'b0;
      end
    end else if (window_clear) begin
      window <= next_window;
      for (int w = 0; w < 4; w++) begin
        if (next_window[w]) current <= pending[16*w +: 16];
      end
    end else begin
      current <= remaining;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      current_index <= head_index;
    end
  end

endmodule
