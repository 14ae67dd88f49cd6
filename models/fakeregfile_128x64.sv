// Behavioural model of the 128 x 64 register file macro
`timescale 1ns/1ps
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Flag a read and a write of one row less than this apart. It is just under the core
  // period, so a read one core cycle after a write in the same clock stays legal.
  localparam realtime COLLISION_NS = 0.70;

  // Report collisions only once both enables have been seen low
  // Before the design's reset reaches its enable registers, a power-up state can read and write
  // one row at once, which only corrupts that row, as the macro would.
  logic write_idle;
  logic read_idle;

  logic [63:0] mem [0:127];
  realtime last_write [0:127];
  realtime last_read [0:127];
  logic [6:0] read_row;

  initial begin
    write_idle = 1'b0;
    read_idle = 1'b0;
    for (int row = 0; row < 128; row++) begin
      last_write[row] = -1000.0;
      last_read[row] = -1000.0;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b0) write_idle = 1'b1;
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b0) read_idle = 1'b1;
  end

`ifdef SRAM_SHIFT_WATCH
  // Tell the scan flush's testbench of every edge with an enable not at 0. The macro
  // holds no scan_en of its own, so the testbench decides which edges fall in shift.
  initial `SRAM_SHIFT_WATCH.sram_watch($sformatf("%m"));

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) `SRAM_SHIFT_WATCH.sram_enable($sformatf("%m"), "wen_in", wen_in);
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) `SRAM_SHIFT_WATCH.sram_enable($sformatf("%m"), "ren_in", ren_in);
  end
`endif

  // Write through the bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      last_write[waddr_in] = $realtime;
      if ($realtime - last_read[waddr_in] < COLLISION_NS && read_row == waddr_in) begin
        if (write_idle && read_idle) begin
          $error("fakeregfile_128x64 %m: row %0d written %0.3f ns after its read", waddr_in, $realtime - last_read[waddr_in]);
        end
        rdata_out <= 'x;
      end
    end else if (wen_in !== 1'b0) begin
      // Corrupt what an unknown write enable may have written, as the macro would.
      if (^waddr_in === 1'bx) begin
        for (int row = 0; row < 128; row++) begin
          mem[row] <= 'x;
        end
      end else begin
        mem[waddr_in] <= 'x;
      end
    end
  end

  // Read a whole row
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_row = raddr_in;
      last_read[raddr_in] = $realtime;
      if ($realtime - last_write[raddr_in] < COLLISION_NS) begin
        if (write_idle && read_idle) begin
          $error("fakeregfile_128x64 %m: row %0d read %0.3f ns after its write", raddr_in, $realtime - last_write[raddr_in]);
        end
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
