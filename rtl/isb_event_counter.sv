// Wrapping 32-bit event counter with a synchronous clear.
module isb_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        count_event,
  input  logic        clear,
  output logic [31:0] count
);

  // event register
  logic event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
    end else begin
      event_q <= count_event;
    end
  end

  // counter
  logic count_gclk;

  isb_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (event_q || clear || !rst_n),
    .test_mode (test_mode),
    .gclk      (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
