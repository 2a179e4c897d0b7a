// Pin registers of the slices' scan chains. They stay plain flops on the chain
// path, so each slice chain is one bit longer at each end in shift mode, and in
// functional mode the long wires to slices 2 and 3 start and end at a register.
module isb_scan_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pin_in,
  output logic [15:0] slice_in,
  input  logic [15:0] slice_out,
  output logic [15:0] pin_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in <= '0;
      pin_out <= '0;
    end else begin
      slice_in <= pin_in;
      pin_out <= slice_out;
    end
  end

endmodule
