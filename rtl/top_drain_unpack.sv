// Drain row buffer and table read issue
module top_drain_unpack #(
  parameter int ROW_DEPTH = 4
) (
  input  logic                       raster_clk,
  input  logic                       reset_next,

  input  logic                       row_valid,
  input  logic [55:0]                row_entries,
  input  logic [2:0]                 row_last,
  input  logic [1:0]                 row_lane,
  input  logic [5:0]                 row_bin,
  input  logic [31:0]                row_base,
  input  logic                       row_group_end,
  output logic [$clog2(ROW_DEPTH):0] row_count,

  input  logic                       issue_allowed,

  output logic [3:0]                 table_a_ren,
  output logic [6:0]                 table_a_raddr,
  output logic [3:0]                 table_b_ren,
  output logic [6:0]                 table_b_raddr,

  output logic                       issue_valid,
  output logic                       slot0_valid,
  output logic [1:0]                 slot0_lane,
  output logic [5:0]                 slot0_bin,
  output logic [31:0]                slot0_base,
  output logic                       slot1_valid,
  output logic [1:0]                 slot1_lane,
  output logic [5:0]                 slot1_bin,
  output logic [31:0]                slot1_base,
  output logic                       group_done,
  output logic [1:0]                 group_done_lane
);

  typedef struct packed {
    logic        group_end;
    logic [31:0] base;
    logic [5:0]  bin;
    logic [1:0]  lane;
    logic [2:0]  last;
    logic [55:0] entries;
  } row_t;

  logic drain_reset;
  row_t incoming;
  row_t first;
  row_t second;
  logic [2:0] offset;
  logic [2:0] offset_after;

  logic       first_valid;
  logic       second_valid;
  logic       first_single;
  logic       first_pair;
  logic       take_second;
  logic       issue;
  logic [1:0] pop_count;
  logic [2:0] offset_next;

  logic       pick0_valid;
  logic       pick1_valid;
  logic [6:0] pick0_index;
  logic [6:0] pick1_index;
  row_t       pick1_row;
  logic       done;
  logic [1:0] done_lane;

  // Keep a local copy of the drain reset
  always_ff @(posedge raster_clk) begin
    drain_reset <= reset_next;
  end

  always_comb begin
    incoming.group_end = row_group_end;
    incoming.base = row_base;
    incoming.bin = row_bin;
    incoming.lane = row_lane;
    incoming.last = row_last;
    incoming.entries = row_entries;
  end

  top_drain_fifo #(.WIDTH($bits(row_t)), .DEPTH(ROW_DEPTH)) u_rows (
    .clk       (raster_clk),
    .reset     (drain_reset),
    .push      (row_valid),
    .push_data (incoming),
    .pop_count (pop_count),
    .count     (row_count),
    .head      (first),
    .second    (second)
  );

  assign first_valid = row_count != '0;
  assign second_valid = row_count > 1;
  assign first_single = first.last == offset;
  assign offset_after = offset + 3'd1;
  assign first_pair = first.last == offset_after;

  // Pair the last entry of one row with the first of the next. Two group ends in one
  // word are avoided, so each word returns at most one group.
  assign take_second = second_valid &&
                       !(first.group_end && second.group_end && second.last == 3'd0);

  assign issue = issue_allowed && first_valid;

  // Take up to two entries in stream order
  always_comb begin
    pick0_valid = 1'b0;
    pick1_valid = 1'b0;
    pick0_index = first.entries[7*offset +: 7];
    pick1_index = first.entries[7*offset_after +: 7];
    pick1_row = first;
    pop_count = 2'd0;
    offset_next = offset;
    done = 1'b0;
    done_lane = first.lane;

    if (issue) begin
      if (!first_single) begin
        pick0_valid = 1'b1;
        pick1_valid = 1'b1;
        pop_count = first_pair ? 2'd1 : 2'd0;
        offset_next = first_pair ? 3'd0 : offset + 3'd2;
        done = first_pair && first.group_end;
      end else begin
        pick0_valid = 1'b1;
        pop_count = 2'd1;
        offset_next = 3'd0;
        done = first.group_end;
        if (take_second) begin
          pick1_valid = 1'b1;
          pick1_index = second.entries[6:0];
          pick1_row = second;
          if (second.last == 3'd0) begin
            pop_count = 2'd2;
            if (second.group_end) begin
              done = 1'b1;
              done_lane = second.lane;
            end
          end else begin
            offset_next = 3'd1;
          end
        end
      end
    end
  end

  // Track the entries already taken from the head row
  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      offset <= '0;
    end else begin
      offset <= offset_next;
    end
  end

  // Read copy A for slot 0 and copy B for slot 1
  always_ff @(posedge raster_clk) begin
    if (drain_reset) begin
      issue_valid <= 1'b0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      group_done <= 1'b0;
      table_a_ren <= '0;
      table_b_ren <= '0;
    end else begin
      issue_valid <= issue;
      slot0_valid <= pick0_valid;
      slot1_valid <= pick1_valid;
      group_done <= done;
      table_a_ren <= pick0_valid ? 4'd1 << first.lane : 4'd0;
      table_b_ren <= pick1_valid ? 4'd1 << pick1_row.lane : 4'd0;
    end
  end

  always_ff @(posedge raster_clk) begin
    slot0_lane <= first.lane;
    slot0_bin <= first.bin;
    slot0_base <= first.base;
    slot1_lane <= pick1_row.lane;
    slot1_bin <= pick1_row.bin;
    slot1_base <= pick1_row.base;
    group_done_lane <= done_lane;
    if (pick0_valid) begin
      table_a_raddr <= pick0_index;
    end
    if (pick1_valid) begin
      table_b_raddr <= pick1_index;
    end
  end

endmodule
