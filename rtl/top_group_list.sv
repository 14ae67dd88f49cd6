// Sizes of a lane's closed groups
module top_group_list (
  input  logic       core_clk,
  input  logic       hold,
  input  logic       scan_en,
  input  logic       push,
  input  logic [5:0] push_size,
  input  logic [4:0] returned_gray,
  output logic       freed,
  output logic [5:0] freed_size
);

  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic [4:0] returned_count;
  logic [4:0] returned_binary;
  logic returning;
  logic [5:0] sizes [16];

  // Decode the returned count
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_binary
    assign returned_binary[bit_index] = ^returned_gray[4:bit_index];
  end

  // Free one group a cycle until the local count catches up, one cycle after the count moves.
  // While held, the count follows the incoming value, so whatever it shows when the flush
  // ends is the new zero.
  assign returning = ~hold && returned_count != returned_binary;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      write_slot <= '0;
      read_slot <= '0;
      returned_count <= returned_binary;
      freed <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 4'd1;
      end
      if (returning) begin
        read_slot <= read_slot + 4'd1;
        returned_count <= returned_count + 5'd1;
      end
      freed <= returning;
    end
  end

  always_ff @(posedge core_clk) begin
    freed_size <= sizes[read_slot];
  end

  // Store one size a group
  for (genvar slot = 0; slot < 16; slot++) begin : gen_size
    top_gated_register #(.WIDTH(6)) u_size (
      .clk     (core_clk),
      .enable  (push && write_slot == 4'(slot)),
      .scan_en (scan_en),
      .d       (push_size),
      .q       (sizes[slot])
    );
  end

endmodule
