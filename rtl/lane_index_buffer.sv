// Lane index buffer
module lane_index_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            write,
  input  logic [5:0]      write_count,
  input  logic [255:0]    write_data,

  input  logic            advance,
  input  logic [1:0]      advance_count,
  output logic [2:0][7:0] read_data,

  output logic [8:0]      held,
  output logic [8:0]      free
);

  localparam int ROWS = 12;
  localparam int COLUMNS = 32;
  localparam int ENTRIES = ROWS * COLUMNS;

  // Pointers
  logic [3:0] write_row;
  logic [4:0] write_column;
  logic [4:0] read_column;
  logic [3:0] write_row_next;
  logic [5:0] write_end;
  logic [5:0] read_end;

  assign write_row_next = write_row == 4'(ROWS - 1) ? 4'd0 : write_row + 4'd1;
  assign write_end = 6'(write_column) + write_count;
  assign read_end = 6'(read_column) + 6'(advance_count);

  // Rotate the packet so that index j lands in column write_column + j
  logic [255:0] rotated;

  always_comb begin
    rotated = write_data;
    for (int b = 0; b < 5; b++) begin
      if (write_column[b]) rotated = (rotated << (8 << b)) | (rotated >> (256 - (8 << b)));
    end
  end

  // Columns written in the first and in the following row
  logic [COLUMNS-1:0] first_mask;
  logic [COLUMNS-1:0] second_mask;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      first_mask[c] = 6'(c) >= 6'(write_column) && 6'(c) < write_end;
      second_mask[c] = 6'(c + COLUMNS) < write_end;
    end
  end

  // Stage the write. The packet is rotated and its entries are chosen in the cycle in
  // which it arrives, and the entries take it a cycle later.
  logic               staged;
  logic [5:0]         staged_count;
  logic [255:0]       staged_data;
  logic [ROWS-1:0]    staged_first_row;
  logic [ROWS-1:0]    staged_second_row;
  logic [COLUMNS-1:0] staged_first_mask;
  logic [COLUMNS-1:0] staged_second_mask;
  logic               stage_clk;

  bin_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_count <= write_count;
    staged_data <= rotated;
    staged_first_row <= ROWS'(1) << write_row;
    staged_second_row <= ROWS'(1) << write_row_next;
    staged_first_mask <= first_mask;
    staged_second_mask <= second_mask;
  end

  // The free count drops as the packet arrives, the held count rises as it is written
  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
      write_column <= '0;
      read_column <= '0;
      staged <= 1'b0;
      held <= '0;
      free <= 9'(ENTRIES);
    end else begin
      if (write) begin
        write_column <= write_end[4:0];
        if (write_end[5]) write_row <= write_row_next;
      end
      if (advance) read_column <= read_end[4:0];
      staged <= write;
      held <= held + (staged ? 9'(staged_count) : 9'd0) - (advance ? 9'(advance_count) : 9'd0);
      free <= free - (write ? 9'(write_count) : 9'd0) + (advance ? 9'(advance_count) : 9'd0);
    end
  end

  // Entries, each behind its own clock gate
  logic [ROWS-1:0][COLUMNS*8-1:0] row_value;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic       entry_clk;
      logic [7:0] value;

      bin_clock_gate u_gate (
        .clk       (clk),
        .enable    (staged && ((staged_first_row[r] && staged_first_mask[c])
                               || (staged_second_row[r] && staged_second_mask[c]))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= staged_data[8*c +: 8];
      end

      assign row_value[r][8*c +: 8] = value;
    end
  end

  // The read pointer is also kept one-hot, to select without decoding
  logic [ROWS-1:0]    read_row_hot;
  logic [COLUMNS-1:0] read_column_hot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row_hot <= ROWS'(1);
      read_column_hot <= COLUMNS'(1);
    end else if (advance) begin
      read_column_hot <= (read_column_hot << advance_count) | (read_column_hot >> (COLUMNS - 32'(advance_count)));
      if (read_end[5]) read_row_hot <= {read_row_hot[ROWS-2:0], read_row_hot[ROWS-1]};
    end
  end

  // Read three entries from the read pointer on, across a row end
  logic [COLUMNS*8-1:0]  current_row;
  logic [15:0]           following_row;
  logic [COLUMNS*8+15:0] window;

  always_comb begin
    current_row = '0;
    following_row = '0;
    for (int r = 0; r < ROWS; r++) begin
      current_row |= read_row_hot[r] ? row_value[r] : '0;
      following_row |= read_row_hot[(r + ROWS - 1) % ROWS] ? row_value[r][15:0] : '0;
    end
  end

  assign window = {following_row, current_row};

  always_comb begin
    read_data = '0;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        read_data[k] |= read_column_hot[c] ? window[8*(c+k) +: 8] : 8'd0;
      end
    end
  end

endmodule
