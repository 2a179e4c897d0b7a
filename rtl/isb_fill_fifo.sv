// Register FIFO of the fill side with one clock gate per slot.
module isb_fill_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic [WIDTH-1:0]        head,
  output logic [$clog2(DEPTH):0]  count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] slot_data [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr + PTR_W'(pop);
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
    end
  end

  // slots
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             load;
    logic             slot_clk;
    logic [WIDTH-1:0] value;

    assign load = (push && write_ptr == PTR_W'(slot)) || !rst_n;

    isb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign slot_data[slot] = value;
  end

  assign head = slot_data[read_ptr];

  // checks
  // They start after a reset of four edges or more and stop in test mode
  // until the next one. A gate-level run starts its registers random, and a
  // scan shift leaves them as arbitrary. Either can give a reset that comes
  // through registers a low level for up to three edges before it has acted.
`ifndef SYNTHESIS
  logic       reset_seen = 1'b0;
  logic [1:0] reset_edges = '0;
  logic       checking;

  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      reset_seen <= 1'b0;
      reset_edges <= '0;
    end else if (rst_n === 1'b0) begin
      if (reset_edges == 2'd3) begin
        reset_seen <= 1'b1;
      end else begin
        reset_edges <= reset_edges + 2'd1;
      end
    end else begin
      reset_edges <= '0;
    end
  end

  assign checking = reset_seen && (rst_n === 1'b1) && (test_mode === 1'b0);

  a_no_overflow: assert property (@(posedge clk) disable iff (!checking)
    push |-> count < (PTR_W + 1)'(DEPTH));

  a_no_underflow: assert property (@(posedge clk) disable iff (!checking)
    pop |-> count != '0);
`endif

endmodule
