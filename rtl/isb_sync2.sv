// Two-flop synchronizer without reset: the output follows the foreign level
// two edges later, so it needs no reset of its own.
module isb_sync2 (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
