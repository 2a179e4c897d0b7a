// Chunk buffer: one write and one read port on one clock, read data one
// cycle after the request. Each port's clock runs only in a cycle in which
// that port is used, and the enables are held off during scan shift.
module isb_rf_128x64 #(
  parameter int GATE_DRIVE = 5
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  isb_clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_write_gate (
    .clk       (clk),
    .enable    (write),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  isb_clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_read_gate (
    .clk       (clk),
    .enable    (read),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write & ~scan_en),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read & ~scan_en),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
