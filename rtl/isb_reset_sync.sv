// Reset synchronizer: the pin is sampled at both edges, so the reset asserts
// and releases two edges after it. In test mode the pin drives the reset
// directly, so scan controls it.
module isb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // The pin reaches the reset logic only through this gate, so that with
  // test_mode at 0 no path runs from the pin past the synchronizer. Synthesis
  // would otherwise merge the bypass into every register's reset logic.
  (* keep *) logic test_pin_n;

  assign test_pin_n = test_mode & rst_pin_n;
  assign rst_sync_n = test_pin_n | (!test_mode & stage2);

endmodule
