// Clock gate cell. DRIVE picks the cell: 2 for logic, 5 for a macro clock pin.
module isb_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gclk)
    );
  end else begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gclk)
    );
  end

endmodule
