// Run bank: one read or one write a cycle, read data one cycle after the
// request. The chip enable is held off during scan shift.
module isb_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (req & ~scan_en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
