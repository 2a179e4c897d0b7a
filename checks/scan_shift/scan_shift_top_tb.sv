// Scan shift through every chain of the top and its four slices
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 20;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  isb_top dut (
    .clk_core   (clk_core),
    .pclk       (clk_core),
    .rst_core_n (1'b1),
    .presetn    (1'b1),
    .rec_valid  (1'b0),
    .rec_data   (48'd0),
    .rec_last   (1'b0),
    .rec_ready  (),
    .ras0_valid (),
    .ras0_entry (),
    .ras0_tile  (),
    .ras0_last  (),
    .ras0_ready (1'b0),
    .ras1_valid (),
    .ras1_entry (),
    .ras1_tile  (),
    .ras1_last  (),
    .ras1_ready (1'b0),
    .ras2_valid (),
    .ras2_entry (),
    .ras2_tile  (),
    .ras2_last  (),
    .ras2_ready (1'b0),
    .ras3_valid (),
    .ras3_entry (),
    .ras3_tile  (),
    .ras3_last  (),
    .ras3_ready (1'b0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift from one source, as on the tester.
  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk_core (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
