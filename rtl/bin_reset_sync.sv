// Reset input synchronizer
module bin_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // Sample the raw reset in this domain alone: no flop here has an asynchronous reset,
  // so assertion and release both take two edges.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
