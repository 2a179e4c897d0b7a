// Steers each bank's read word to the leaf that asked for it. The route is
// registered in step with the macro output, and the word runs from the macro
// pins through the crossbar into the leaf FIFO in that cycle, two cycles after
// the grant. The macro output is deliberately not registered here, because
// the extra cycle would lengthen every tile start and take one of the three
// cycles for which a leaf at full rate can lose its bank.
module isb_return_xbar
  import isb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // read only by the checks
  input  logic                   test_mode,

  // read tags, valid in the cycle the bank sees the read
  input  logic [3:0]             read_valid,
  input  logic [3:0][LEAF_W-1:0] read_leaf,

  // bank outputs
  input  logic [3:0][63:0]       bank_rdata,

  // leaf side
  output logic [LEAVES-1:0]      word_valid,
  output logic [LEAVES-1:0][63:0] word_data
);

  logic [3:0][LEAVES-1:0] route;

  // Route in step with the macro output
  for (genvar b = 0; b < 4; b++) begin : bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        route[b] <= '0;
      end else begin
        for (int i = 0; i < LEAVES; i++) begin
          route[b][i] <= read_valid[b] & (read_leaf[b] == LEAF_W'(i));
        end
      end
    end
  end

  // Crossbar
  // The macro output is unknown after a cycle without a read, so only a
  // routed bank may reach a leaf.
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      word_valid[i] = 1'b0;
      word_data[i] = '0;
      for (int b = 0; b < 4; b++) begin
        word_valid[i] = word_valid[i] | route[b][i];
        word_data[i] = word_data[i] | (route[b][i] ? bank_rdata[b] : 64'd0);
      end
    end
  end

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

  for (genvar i = 0; i < LEAVES; i++) begin : check
    one_bank_per_leaf: assert property (@(posedge clk) disable iff (!checking)
      $onehot0({route[3][i], route[2][i], route[1][i], route[0][i]}));
  end
`endif

endmodule
