// Primitive appender of one lane
module top_appender
  import bin_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 flush_next,
  input  logic                 scan_en,
  input  logic [7:0]           keep_count,

  input  logic                 prim_valid,
  output logic                 prim_ready,
  input  logic [PRIM_BITS-1:0] prim_data,

  output logic                 table_wen,
  output logic [6:0]           table_waddr,
  output logic [63:0]          table_wdata,

  output logic                 op_valid,
  output logic [25:0]          op_data,
  input  logic                 op_taken,
  output logic [BINS-1:0]      close_mask,
  input  logic                 close_done,

  output logic                 record_valid,
  input  logic                 record_ready,
  output logic [96:0]          record_data,

  input  logic [4:0]           returned_groups_gray
);

  // Places in the bin writer's operation queue, which returns one each time it starts an
  // operation. The credit comes back six cycles after the push, so six keep one a cycle.
  localparam int OP_CREDITS = 6;

  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_WRITING,
    RECORD_SETTLING,
    RECORD_SENDING
  } record_state_t;

  logic flush_copy;
  logic flush_late;
  logic hold;
  logic [7:0] keep;
  logic has;
  logic last;
  logic [31:0] base;
  logic accept;
  logic dropping;
  logic kept;
  logic take_prim;
  logic take_end;
  logic opening;
  logic full;
  logic next_full;
  logic cut;
  logic closes;
  logic waiting_other;
  logic emit_close;
  logic ready;
  logic next_close_pending;
  logic next_group_open;
  logic [7:0] next_table_used;
  logic [4:0] next_groups_used;
  logic freed;
  logic [5:0] freed_size;
  logic op_push;
  logic op_close;
  logic [1:0] op_window;
  logic [2:0] credits;
  logic [2:0] next_credits;

  logic [7:0] ended;
  logic catching_up;
  logic group_open;
  logic [5:0] group_size;
  logic [BINS-1:0] group_mask;
  logic [31:0] group_base;
  logic close_pending;
  logic close_end;
  logic [6:0] table_next;
  logic [7:0] table_used;
  logic [4:0] groups_used;
  record_state_t record_state;
  logic [96:0] record;

  logic [7:0] columns;
  logic [7:0] rows;
  logic [BINS-1:0] covered;
  logic [15:0] quadrant [4];
  logic [1:0] close_window;

  // Keep a local copy of the flush, and hold one cycle past its end, by which time the local
  // copy of the kept batch count has taken the value snapped at the end of the flush
  always_ff @(posedge core_clk) begin
    flush_copy <= flush_next;
    flush_late <= flush_copy;
  end

  assign hold = flush_copy | flush_late;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      keep <= keep_count;
    end
  end

  assign has = prim_data[PRIM_HAS];
  assign last = prim_data[PRIM_LAST];
  assign base = prim_data[PRIM_BASE_LSB +: 32];

  // Accept a beat. The ready register is worked out from the next state, so that the lane
  // sees a flop behind no more than the reset and flush terms.
  assign prim_ready = hold | ready;
  assign accept = prim_valid & prim_ready;

  // Drop the batches that were cut by the flush. Once the count reaches the first kept batch
  // the lane bins normally, and later batch ends no longer matter.
  assign dropping = catching_up && ended != keep;
  assign kept = accept & ~hold & ~dropping;
  assign take_prim = kept & has;
  assign take_end = kept & ~has & last;
  assign opening = (take_prim | take_end) & ~group_open;

  // Keep a group of 32 open until the next beat shows whether the batch ends there. An end
  // beat is then taken and closes it, so no empty group follows; a primitive beat is left
  // waiting, and the group is cut and recorded in the same cycle when the writer has room.
  assign full = group_size == 6'(GROUP_MAX) & ~close_pending;
  assign cut = full & prim_valid & has & ~hold;
  assign closes = take_end | (take_prim & last) | cut;
  assign emit_close = (close_pending | cut) & (credits != 3'd0) & (record_state == RECORD_IDLE);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ended <= '0;
    end else if (accept && last) begin
      ended <= ended + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold) begin
      catching_up <= 1'b1;
    end else if (ended == keep) begin
      catching_up <= 1'b0;
    end
  end

  // Decode the bin range
  for (genvar index = 0; index < 8; index++) begin : gen_range
    assign columns[index] = 3'(index) >= prim_data[PRIM_BX0_LSB +: 3] && 3'(index) <= prim_data[PRIM_BX1_LSB +: 3];
    assign rows[index] = 3'(index) >= prim_data[PRIM_BY0_LSB +: 3] && 3'(index) <= prim_data[PRIM_BY1_LSB +: 3];
  end

  for (genvar bin = 0; bin < BINS; bin++) begin : gen_covered
    assign covered[bin] = columns[bin % 8] & rows[bin / 8];
  end

  // Build the open group
  assign next_close_pending = emit_close ? 1'b0 : close_pending | closes;
  assign next_group_open = emit_close ? 1'b0 : group_open | take_prim | take_end;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      group_open <= 1'b0;
      group_size <= '0;
      group_mask <= '0;
      close_pending <= 1'b0;
      close_end <= 1'b0;
    end else begin
      group_open <= next_group_open;
      close_pending <= next_close_pending;
      if (emit_close) begin
        group_size <= '0;
        group_mask <= '0;
      end else if (take_prim) begin
        group_size <= group_size + 6'd1;
        group_mask <= group_mask | covered;
      end
      if (closes) begin
        close_end <= last & ~cut;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_prim | take_end) begin
      group_base <= base;
    end
  end

  // Write the table entry
  always_ff @(posedge core_clk) begin
    table_wen <= take_prim;
    table_waddr <= table_next;
    table_wdata <= {7'd0, prim_data[PRIM_FRONT:PRIM_INDEX_LSB]};
  end

  // Count table entries and groups in use
  assign next_table_used = table_used + 8'(take_prim) - (freed ? 8'(freed_size) : 8'd0);
  assign next_groups_used = groups_used + 5'(opening) - 5'(freed);

  always_ff @(posedge core_clk) begin
    if (hold) begin
      table_next <= '0;
      table_used <= '0;
      groups_used <= '0;
    end else begin
      if (take_prim) begin
        table_next <= table_next + 7'd1;
      end
      table_used <= next_table_used;
      groups_used <= next_groups_used;
    end
  end

  // Take the next beat only with a place for its operation, a table entry and a group. While
  // a group of 32 waits, take only a beat already seen to carry no primitive.
  assign next_full = emit_close ? 1'b0 : (take_prim & group_size == 6'(GROUP_MAX - 1)) | full;
  assign waiting_other = prim_valid & ~has & ~accept;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      ready <= 1'b1;
    end else begin
      ready <= ~next_close_pending & (next_credits != 3'd0) & ~next_table_used[7] &
               (next_group_open | ~next_groups_used[4]) & (~next_full | waiting_other);
    end
  end

  // Queue the bin writes, each with the first 4x4 window that it touches
  for (genvar w = 0; w < 4; w++) begin : gen_quadrant
    for (genvar bin = 0; bin < 16; bin++) begin : gen_bin
      assign quadrant[w][bin] = group_mask[8*(4*(w / 2) + bin / 4) + 4*(w % 2) + bin % 4];
    end
  end

  always_comb begin
    close_window = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (|quadrant[w]) close_window = 2'(w);
    end
  end

  assign op_push = take_prim | emit_close;
  assign op_close = emit_close;
  assign op_window = emit_close ? close_window : {~|rows[3:0], ~|columns[3:0]};

  // Register the operation here, so the wire to the central bin writer starts at a flop
  always_ff @(posedge core_clk) begin
    op_valid <= op_push & ~hold;
    if (op_push) begin
      op_data <= {op_close, op_window, table_next, rows, columns};
    end
  end

  assign next_credits = credits - 3'(op_push) + 3'(op_taken);

  always_ff @(posedge core_clk) begin
    if (hold) begin
      credits <= 3'(OP_CREDITS);
    end else begin
      credits <= next_credits;
    end
  end

  // Send the record once the flag writes are in the SRAMs
  always_ff @(posedge core_clk) begin
    if (hold) begin
      record_state <= RECORD_IDLE;
    end else begin
      unique case (record_state)
        RECORD_IDLE: if (emit_close) record_state <= RECORD_WRITING;
        RECORD_WRITING: if (close_done) record_state <= RECORD_SETTLING;
        RECORD_SETTLING: record_state <= RECORD_SENDING;
        RECORD_SENDING: if (record_ready) record_state <= RECORD_IDLE;
      endcase
    end
  end

  top_gated_register #(.WIDTH(97)) u_record (
    .clk     (core_clk),
    .enable  (emit_close),
    .scan_en (scan_en),
    .d       ({close_pending & close_end, group_base, group_mask}),
    .q       (record)
  );

  assign record_valid = ~hold && record_state == RECORD_SENDING;
  assign record_data = record;
  assign close_mask = record[BINS-1:0];

  top_group_list u_groups (
    .core_clk      (core_clk),
    .hold          (hold),
    .scan_en       (scan_en),
    .push          (emit_close),
    .push_size     (group_size),
    .returned_gray (returned_groups_gray),
    .freed         (freed),
    .freed_size    (freed_size)
  );

endmodule
