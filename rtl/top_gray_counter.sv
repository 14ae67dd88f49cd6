// Gray-coded counter
module top_gray_counter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(1);

  // Keep the Gray value in its own flops, so the crossing starts at a register
  always_ff @(posedge clk) begin
    if (clear) begin
      binary <= '0;
      gray <= '0;
    end else if (increment) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
