// Small synchronous FIFO for the drain
module top_drain_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit FIXED_HEAD = 1'b1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic [1:0]             pop_count,
  output logic [$clog2(DEPTH):0] count,
  output logic [WIDTH-1:0]       head,
  output logic [WIDTH-1:0]       second
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_count);
    end
  end

  if (FIXED_HEAD) begin : g_shift
    logic [COUNT_BITS-1:0] write_slot;

    // Shift the entries towards entry 0, so the head comes straight from flops
    assign head = storage[0];
    assign second = storage[1];
    assign write_slot = count - COUNT_BITS'(pop_count);

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_slot == COUNT_BITS'(i)) begin
          storage[i] <= push_data;
        end else if (pop_count == 2'd2 && i + 2 < DEPTH) begin
          storage[i] <= storage[i+2];
        end else if (pop_count == 2'd1 && i + 1 < DEPTH) begin
          storage[i] <= storage[i+1];
        end
      end
    end
  end else begin : g_ring
    logic [ADDR_BITS-1:0] write_addr;
    logic [ADDR_BITS-1:0] read_addr;

    // Keep the entries in place, so a pop moves only the pointers
    assign head = storage[read_addr];
    assign second = storage[ADDR_BITS'(read_addr + 1'b1)];

    always_ff @(posedge clk) begin
      if (reset) begin
        write_addr <= '0;
        read_addr <= '0;
      end else begin
        write_addr <= write_addr + ADDR_BITS'(push);
        read_addr <= read_addr + ADDR_BITS'(pop_count);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_addr] <= push_data;
      end
    end
  end

endmodule
