// Merges LEAVES sorted streams into one, ascending in {key, leaf}, at one entry
// per cycle. In slice mode (CHUNKED = 0) the tree holds one tile at a time and
// is empty once the tile's last entry has left. In merger mode (CHUNKED = 1)
// every run ends in an end marker and every entry carries its chunk parity, and
// the root gives one end marker (out_end) behind each chunk.
module isb_merge_tree #(
  parameter int LEAVES  = isb_pkg::LEAVES,
  parameter int DATA_W  = 32,
  parameter bit CHUNKED = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [LEAVES-1:0]            head_valid,
  input  logic [LEAVES-1:0]            head_arrived,
  input  logic [LEAVES-1:0][15:0]      head_key,
  input  logic [LEAVES-1:0][DATA_W-1:0] head_data,
  input  logic [LEAVES-1:0]            head_end,
  input  logic [LEAVES-1:0]            head_parity,
  output logic [LEAVES-1:0]            pop,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [DATA_W-1:0]            out_data,
  output logic [15:0]                  out_key,
  output logic [$clog2(LEAVES)-1:0]   out_leaf,
  output logic                         out_end,
  output logic                         out_parity,

  output logic                         empty,
  output logic                         settled
);

  localparam int LEAF_W = $clog2(LEAVES);

  logic                     root_valid;
  logic                     root_arrived;
  logic [DATA_W+LEAF_W-1:0] root_data;
  logic                     root_end;
  logic                     root_parity;
  logic                     root_pop;
  logic                     busy;
  logic                     waiting;

  isb_merge_subtree #(
    .LEAVES  (LEAVES),
    .DATA_W  (DATA_W),
    .CHUNKED (CHUNKED)
  ) u_subtree (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .head_valid   (head_valid),
    .head_arrived (head_arrived),
    .head_key     (head_key),
    .head_data    (head_data),
    .head_end     (head_end),
    .head_parity  (head_parity),
    .pop          (pop),
    .out_valid    (root_valid),
    .out_arrived  (root_arrived),
    .out_key      (out_key),
    .out_data     (root_data),
    .out_end      (root_end),
    .out_parity   (root_parity),
    .out_pop      (root_pop),
    .busy         (busy),
    .waiting      (waiting)
  );

  // Root port
  // A root placeholder (valid, not arrived) stays in the tree. The tree is
  // settled when no leaf or node shows a placeholder and no node has a free
  // slot and a child head to fill it with.
  assign out_valid = root_arrived;
  assign root_pop = root_arrived & out_ready;
  assign out_data = root_data[DATA_W-1:0];
  assign out_leaf = root_data[DATA_W +: LEAF_W];
  assign out_end = CHUNKED ? root_end : 1'b0;
  assign out_parity = CHUNKED ? root_parity : 1'b0;
  assign empty = !busy;
  assign settled = !waiting;

  // Checks
  // The order check restarts whenever the tree is empty (slice mode) or behind
  // an end marker (merger mode). Entries are counted per parity in merger mode,
  // because the next chunk may already be entering while a chunk leaves.
  localparam int COUNT_W = LEAF_W + 4;

  logic              order_valid;
  logic [15:0]       order_key;
  logic [LEAF_W-1:0] order_leaf;
  logic              root_entry;
  logic              root_marker;
  logic [1:0][COUNT_W-1:0] leaf_count;
  logic [1:0][COUNT_W-1:0] in_tree;

  assign root_entry = root_pop & !out_end;
  assign root_marker = root_pop & out_end;

  always_comb begin
    leaf_count = '0;
    for (int i = 0; i < LEAVES; i++) begin
      if (pop[i] && !(CHUNKED && head_end[i])) begin
        leaf_count[CHUNKED ? head_parity[i] : 1'b0] += 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_key <= '0;
      order_leaf <= '0;
    end else if (root_entry) begin
      order_valid <= 1'b1;
      order_key <= out_key;
      order_leaf <= out_leaf;
    end else if (root_marker || empty) begin
      order_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tree <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        in_tree[p] <= in_tree[p] + leaf_count[p] - COUNT_W'(root_entry && (out_parity == p[0]));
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

  order_kept: assert property (@(posedge clk) disable iff (!checking)
    root_entry && order_valid |-> {out_key, out_leaf} >= {order_key, order_leaf});

  conserved_when_empty: assert property (@(posedge clk) disable iff (!checking)
    empty |-> in_tree == '0);

  conserved_per_chunk: assert property (@(posedge clk) disable iff (!checking)
    root_marker |-> in_tree[out_parity] == '0);

  pop_arrived_only: assert property (@(posedge clk) disable iff (!checking)
    (pop & ~(head_valid & head_arrived)) == '0);

  markers_only_chunked: assert property (@(posedge clk) disable iff (!checking)
    !CHUNKED |-> (head_valid & head_end) == '0);

  arrived_with_valid_chunked: assert property (@(posedge clk) disable iff (!checking)
    CHUNKED |-> head_arrived == head_valid);

  no_placeholder_chunked: assert property (@(posedge clk) disable iff (!checking)
    CHUNKED |-> root_valid == root_arrived);

  out_held: assert property (@(posedge clk) disable iff (!checking)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_key));
`endif

endmodule
