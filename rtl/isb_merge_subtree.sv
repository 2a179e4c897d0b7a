// A merge tree over LEAVES heads, built from two subtrees of half the size and
// one node on top. Its output data carries the leaf number above the payload.
module isb_merge_subtree #(
  parameter int LEAVES  = 16,
  parameter int DATA_W  = 32,
  parameter bit CHUNKED = 1'b0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  input  logic [LEAVES-1:0]                      head_valid,
  input  logic [LEAVES-1:0]                      head_arrived,
  input  logic [LEAVES-1:0][15:0]                head_key,
  input  logic [LEAVES-1:0][DATA_W-1:0]          head_data,
  input  logic [LEAVES-1:0]                      head_end,
  input  logic [LEAVES-1:0]                      head_parity,
  output logic [LEAVES-1:0]                      pop,

  output logic                                   out_valid,
  output logic                                   out_arrived,
  output logic [15:0]                            out_key,
  output logic [DATA_W+$clog2(LEAVES)-1:0]       out_data,
  output logic                                   out_end,
  output logic                                   out_parity,
  input  logic                                   out_pop,

  output logic                                   busy,
  output logic                                   waiting
);

  localparam int HALF = LEAVES / 2;
  localparam int CHILD_W = DATA_W + $clog2(HALF);

  logic [1:0]              child_valid;
  logic [1:0]              child_arrived;
  logic [1:0][15:0]        child_key;
  logic [1:0][CHILD_W-1:0] child_data;
  logic [1:0]              child_end;
  logic [1:0]              child_parity;
  logic [1:0]              child_pop;
  logic                    filling;

  if (LEAVES == 2) begin : pair
    assign child_valid = head_valid;
    assign child_arrived = head_arrived;
    assign child_key = head_key;
    assign child_data = head_data;
    assign child_end = head_end;
    assign child_parity = head_parity;
    assign pop = child_pop;
    assign busy = out_valid;
    assign waiting = (out_valid & !out_arrived) | filling | (|(head_valid & ~head_arrived));
  end else begin : halves
    logic [1:0] child_busy;
    logic [1:0] child_waiting;

    for (genvar side = 0; side < 2; side++) begin : half
      isb_merge_subtree #(
        .LEAVES  (HALF),
        .DATA_W  (DATA_W),
        .CHUNKED (CHUNKED)
      ) u_subtree (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .head_valid   (head_valid[side*HALF +: HALF]),
        .head_arrived (head_arrived[side*HALF +: HALF]),
        .head_key     (head_key[side*HALF +: HALF]),
        .head_data    (head_data[side*HALF +: HALF]),
        .head_end     (head_end[side*HALF +: HALF]),
        .head_parity  (head_parity[side*HALF +: HALF]),
        .pop          (pop[side*HALF +: HALF]),
        .out_valid    (child_valid[side]),
        .out_arrived  (child_arrived[side]),
        .out_key      (child_key[side]),
        .out_data     (child_data[side]),
        .out_end      (child_end[side]),
        .out_parity   (child_parity[side]),
        .out_pop      (child_pop[side]),
        .busy         (child_busy[side]),
        .waiting      (child_waiting[side])
      );
    end

    assign busy = out_valid | (|child_busy);
    assign waiting = (out_valid & !out_arrived) | filling | (|child_waiting);
  end

  isb_merge_node #(
    .DATA_W  (CHILD_W),
    .CHUNKED (CHUNKED)
  ) u_node (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .child_valid   (child_valid),
    .child_arrived (child_arrived),
    .child_key     (child_key),
    .child_data    (child_data),
    .child_end     (child_end),
    .child_parity  (child_parity),
    .child_pop     (child_pop),
    .out_valid     (out_valid),
    .out_arrived   (out_arrived),
    .out_key       (out_key),
    .out_data      (out_data),
    .out_end       (out_end),
    .out_parity    (out_parity),
    .out_pop       (out_pop),
    .filling       (filling)
  );

endmodule
