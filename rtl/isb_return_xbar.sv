// Steers each bank's read word to the leaf that asked for it. The bank output
// is registered first, so the macro's clock-to-output time and the crossbar
// sit in different cycles. A word reaches its leaf's FIFO three cycles after
// the grant.
module isb_return_xbar
  import isb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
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

  logic [3:0]             data_valid;
  logic [3:0][LEAF_W-1:0] data_leaf;
  logic [3:0][LEAVES-1:0] route;
  logic [3:0][63:0]       held;

  for (genvar b = 0; b < 4; b++) begin : bank
    logic        gclk_held;
    logic [63:0] word;

    // Tag in step with the macro output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid[b] <= 1'b0;
        data_leaf[b] <= '0;
      end else begin
        data_valid[b] <= read_valid[b];
        data_leaf[b] <= read_leaf[b];
      end
    end

    // Output register, decoded route
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        route[b] <= '0;
      end else begin
        for (int i = 0; i < LEAVES; i++) begin
          route[b][i] <= data_valid[b] & (data_leaf[b] == LEAF_W'(i));
        end
      end
    end

    isb_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (data_valid[b] | !rst_n),
      .test_mode (test_mode),
      .gclk      (gclk_held)
    );

    always_ff @(posedge gclk_held) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= bank_rdata[b];
      end
    end

    assign held[b] = word;
  end

  // Crossbar
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      word_valid[i] = 1'b0;
      word_data[i] = '0;
      for (int b = 0; b < 4; b++) begin
        word_valid[i] = word_valid[i] | route[b][i];
        word_data[i] = word_data[i] | (route[b][i] ? held[b] : 64'd0);
      end
    end
  end

  // Checks
  for (genvar i = 0; i < LEAVES; i++) begin : check
    one_bank_per_leaf: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({route[3][i], route[2][i], route[1][i], route[0][i]}));
  end

endmodule
