// Scan shift through every chain of the placed slice
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  isb_slice dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fill_valid  (1'b0),
    .fill_data   (50'd0),
    .fill_credit (),
    .bat_free    (),
    .ras_valid   (),
    .ras_entry   (),
    .ras_tile    (),
    .ras_last    (),
    .ras_ready   (1'b0)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk_core (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
