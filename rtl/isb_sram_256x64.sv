// Run bank: one read or one write a cycle, read data one cycle after the
// request. The macro is clocked only in a cycle with a request, and the chip
// enable is held off during scan shift.
module isb_sram_256x64 #(
  parameter int GATE_DRIVE = 5
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  isb_clock_gate #(
    .DRIVE (GATE_DRIVE)
  ) u_clock_gate (
    .clk       (clk),
    .enable    (req),
    .test_mode (test_mode),
    .gclk      (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (req & ~scan_en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
