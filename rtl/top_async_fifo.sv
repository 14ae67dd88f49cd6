// Asynchronous FIFO with flop storage
module top_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     scan_en,

  input  logic                     write_clk,
  input  logic                     write_hold_next,
  input  logic                     write_other_busy,
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_count,

  input  logic                     read_clk,
  input  logic                     read_hold_next,
  input  logic                     read_other_busy,
  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary, write_gray, write_gray_synced;
  logic [POINTER_BITS-1:0] read_gray, read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] select_oldest;
  logic [WIDTH-1:0] selected;
  logic write_hold;
  logic write_clear;
  logic write_fire;
  logic read_hold;
  logic read_clear;
  logic fill;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write side. Each side keeps its own copy of its reset or flush, loaded from the next-state
  // signal of the reset control, and clears its own pointer only while it is held and the other
  // side is known to be in reset, so neither pointer moves under the other's synchronizer. The
  // writer offers nothing while held.
  always_ff @(posedge write_clk) begin
    write_hold <= write_hold_next;
  end

  assign write_clear = write_hold && write_other_busy;

  bin_sync #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign write_count = write_binary - read_binary_synced;
  assign write_ready = write_count != POINTER_BITS'(DEPTH);
  assign write_fire = write_valid && write_ready;

  top_gray_counter #(.WIDTH(POINTER_BITS)) u_write_pointer (
    .clk       (write_clk),
    .clear     (write_clear),
    .increment (write_fire),
    .binary    (write_binary),
    .gray      (write_gray)
  );

  // Gate the clock of each entry, so the held words need no enable multiplexers. A one-hot copy
  // of the write address drives the gates, so the counter's flops carry no decoder.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_select <= DEPTH'(1);
    end else if (write_fire) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    bin_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_fire && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // Read side
  bin_sync #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_hold_next;
  end

  assign read_clear = read_hold && read_other_busy;

  // Move the oldest held word into the head register whenever the head is empty. The word
  // crosses through the multiplexer alone, and was written at least two read edges before the
  // synchronized write pointer showed it.
  assign fill = !read_clear && !read_hold && !read_valid && read_gray != write_gray_synced;

  top_gray_counter #(.WIDTH(POINTER_BITS)) u_read_pointer (
    .clk       (read_clk),
    .clear     (read_clear),
    .increment (fill),
    .binary    (),
    .gray      (read_gray)
  );

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_valid <= 1'b0;
    end else if (fill) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // A one-hot copy of the read address selects the word. Its flops sit by the storage, so the
  // read side's logic reaches the storage through one flop and the word comes back through the
  // multiplexer alone.
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      select_oldest <= DEPTH'(1);
    end else if (fill) begin
      select_oldest <= {select_oldest[DEPTH-2:0], select_oldest[DEPTH-1]};
    end
  end

  always_comb begin
    selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      selected |= storage[entry] & {WIDTH{select_oldest[entry]}};
    end
  end

  always_ff @(posedge read_clk) begin
    if (fill) begin
      read_data <= selected;
    end
  end

endmodule
