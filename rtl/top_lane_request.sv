// Bin write requests of one lane
module top_lane_request
  import bin_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            core_clk,
  input  logic            hold,

  input  logic            op_valid,
  input  logic [25:0]     op_data,
  output logic            op_taken,
  input  logic [BINS-1:0] close_mask,
  output logic            close_done,

  output logic [15:0]     request,
  output logic [3:0]      window,
  output logic [7:0]      entry,
  input  logic [15:0]     granted
);

  localparam int SLOTS = 6;

  logic        link_valid;
  logic [25:0] link_data;
  logic [63:0] link_mask;
  logic [63:0] close_bins;
  logic        taken;
  logic        group_done;
  logic [2:0] count;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [25:0] queued [SLOTS];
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

  // Carry the appender's operations and this block's answers through one flop each way, placed
  // between the appender under its lane and this block, so no wire spans the whole strip
  always_ff @(posedge core_clk) begin
    link_valid <= op_valid;
    link_data <= op_data;
    op_taken <= taken;
    close_done <= group_done;
  end

  // Copy the group's bin mask as its close operation passes. At most one close is in flight,
  // because the appender sends the next only after this one's record, so the copy holds until
  // the operation has been started.
  always_ff @(posedge core_clk) begin
    if (op_valid && op_data[25]) begin
      link_mask <= close_mask;
    end
  end

  // Queue the operations, one place for each of the appender's credits, and hand a credit back
  // as each one starts
  assign load = done && count != 3'd0;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      count <= '0;
      write_slot <= '0;
      read_slot <= '0;
      taken <= 1'b0;
    end else begin
      count <= count + 3'(link_valid) - 3'(load);
      if (link_valid) begin
        write_slot <= write_slot == 3'(SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
      end
      if (load) begin
        read_slot <= read_slot == 3'(SLOTS - 1) ? 3'd0 : read_slot + 3'd1;
      end
      taken <= load;
    end
  end

  // Store each operation in its place and read the oldest
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    always_ff @(posedge core_clk) begin
      if (link_valid && write_slot == 3'(slot)) begin
        queued[slot] <= link_data;
      end
    end
  end

  // Copy the mask again here, so the wire from the link flop ends at a flop. The link holds it
  // until the next close, which comes only after this one's record, so the copy needs no enable.
  always_ff @(posedge core_clk) begin
    close_bins <= link_mask;
  end

  assign head = queued[read_slot];
  assign {head_close, head_window, head_index, head_rows, head_columns} = head;

  // Spread the operation over windows and banks. Bit 16*w+b is the bin of window w that
  // this lane keeps in bank b.
  for (genvar w = 0; w < 4; w++) begin : gen_window
    for (genvar b = 0; b < 16; b++) begin : gen_bank
      localparam int X = 4 * (w % 2) + ((b % 4 - LANE + 4) % 4);
      localparam int Y = 4 * (w / 2) + ((b / 4 - LANE + 4) % 4);
      assign fresh[16*w + b] = head_close ? close_bins[8*Y + X] : head_columns[X] & head_rows[Y];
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

  // Report the end of a group's flag writes from a flop
  always_ff @(posedge core_clk) begin
    if (hold) begin
      group_done <= 1'b0;
    end else begin
      group_done <= done & current_close;
    end
  end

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
