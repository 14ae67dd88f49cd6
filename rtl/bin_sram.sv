// SRAM wrapper, 128 x 64 with bit mask
module bin_sram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        scan_en,
  output logic [63:0] rdata
);

  // Hold both enables off in scan shift, so that shift neither writes the rows nor draws
  // the macro's access power. The clocks still run.
  logic macro_wen;
  logic macro_ren;

  assign macro_wen = wen && !scan_en;
  assign macro_ren = ren && !scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
