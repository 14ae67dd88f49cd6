// Lane primitive output
module lane_prim_output (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          issue,
  input  logic                          drop,
  output logic                          credit_ok,

  input  logic                          beat_write,
  input  logic [bin_pkg::PRIM_BITS-1:0] beat_data,

  output logic                          prim_valid,
  input  logic                          prim_ready,
  output logic [bin_pkg::PRIM_BITS-1:0] prim_data
);

  import bin_pkg::*;

  // The assembler holds a credit for every beat between its issue and this queue, so the
  // queue never overflows and the pipeline in front of it never stalls.
  localparam int DEPTH = 16;

  logic [4:0]                       write_pointer;
  logic [4:0]                       read_pointer;
  logic [4:0]                       outstanding;
  logic                             filled;
  logic                             load;
  logic                             pop;
  logic [DEPTH-1:0][PRIM_BITS-1:0]  entry_value;

  // The pointers carry a wrap bit, so the queue holds a beat while they differ
  assign filled = write_pointer != read_pointer;
  assign load = !prim_valid || prim_ready;
  assign pop = load && filled;
  assign credit_ok = outstanding != 5'(DEPTH);

  // Queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [PRIM_BITS-1:0] value;

    bin_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_write && write_pointer[3:0] == i),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= beat_data;
    end

    assign entry_value[i] = value;
  end

  // Return the credit of a popped beat a cycle late, to keep prim_ready off the counter
  logic popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      outstanding <= '0;
      popped <= 1'b0;
      prim_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(beat_write);
      read_pointer <= read_pointer + 5'(pop);
      outstanding <= outstanding + 5'(issue) - 5'(drop) - 5'(popped);
      popped <= pop;
      if (load) prim_valid <= filled;
    end
  end

  // Output register. Its clock gate takes the load, so that prim_ready drives one enable
  // pin and not a select at every bit.
  logic output_clk;

  bin_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    prim_data <= entry_value[read_pointer[3:0]];
  end

endmodule
