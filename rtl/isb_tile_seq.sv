// Walks the drain halves in handover order and, in each, the tiles of its
// non-empty mask in ascending order. It reads the cursors of leaves 0 to
// leaves-1 of a tile, one a cycle, and while a tile is in the tree it already
// reads the next tile's cursors into the leaves' next-cursor registers. The
// tree root opens once every cursor of the tile is counted, the tree has
// settled and no leaf of the tile asks for a word, and the leaves move to the
// next tile when the tile's last entry leaves the root.
module isb_tile_seq
  import isb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // read only by the checks
  input  logic                   test_mode,

  // handover from the fill side
  input  logic                   hand_valid,
  input  logic                   hand_half,
  input  logic [LEAF_W:0]        hand_leaves,
  input  logic [15:0]            hand_mask,

  // cursor table reads
  output logic                   read_valid,
  output logic                   read_half,
  output logic [7:0]             read_addr,
  input  logic [1:0][33:0]       table_rdata,

  // leaves
  output logic [LEAVES-1:0]      cursor_load,
  output cursor_t                cursor_data,
  output logic [LEAVES-1:0]      advance,
  output logic                   drain_half,

  // tree root
  input  logic                   root_pop,
  input  logic                   tree_settled,
  input  logic                   shown_asking,
  output logic                   root_open,
  output logic [3:0]             root_tile,
  output logic                   root_last,
  output logic                   root_half_end,

  // raster output
  input  logic                   half_done,
  input  logic                   half_done_half,
  output logic [1:0]             bat_free
);

  typedef struct packed {
    logic            half;
    logic [LEAF_W:0] leaves;
    logic [15:0]     mask;
  } handover_t;

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = '0;
    for (int t = 15; t >= 0; t--) begin
      if (mask[t]) begin
        lowest = 4'(t);
      end
    end
  endfunction

  // Handover queue
  handover_t [1:0] queue;
  logic [1:0]      queue_count;
  handover_t       arriving;
  handover_t       chosen;
  logic            draining;
  logic            take_queue;
  logic            take_hand;
  logic            take;
  logic            push;
  logic            start_tile;
  logic            start_empty;
  logic            start_now;
  logic [3:0]      chosen_tile;

  assign arriving = '{half: hand_half, leaves: hand_leaves, mask: hand_mask};
  assign take_queue = !draining & (queue_count != 2'd0);
  assign take_hand = !draining & (queue_count == 2'd0) & hand_valid;
  assign take = take_queue | take_hand;
  assign chosen = take_queue ? queue[0] : arriving;
  assign chosen_tile = lowest(chosen.mask);
  assign start_tile = take & (chosen.mask != 16'd0);
  assign start_empty = take & (chosen.mask == 16'd0);
  assign push = hand_valid & !take_hand;

  // A handover that finds the drain side idle reads its first cursor in the
  // same cycle, straight from the handover word.
  assign start_now = take_hand & (hand_mask != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      if (take_queue) begin
        queue[0] <= queue[1];
      end
      if (push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && take_queue)) begin
          queue[0] <= arriving;
        end else begin
          queue[1] <= arriving;
        end
      end
      queue_count <= queue_count + 2'(push) - 2'(take_queue);
    end
  end

  // Half and tile state
  logic            half;
  logic [LEAF_W:0] leaves;
  logic [3:0]      tile;
  logic [15:0]     todo;
  logic [11:0]     tile_left;
  logic            tile_counted;
  logic            next_exists;
  logic [3:0]      next_tile;
  logic [11:0]     next_sum;
  logic            next_counted;
  logic            advance_start;
  logic            last_pop;
  logic            switch_tile;
  logic            half_end;

  assign last_pop = root_pop & (tile_left == 12'd1);
  assign switch_tile = last_pop & next_exists;
  assign half_end = last_pop & !next_exists;

  // Cursor reads
  logic              issue_valid;
  logic [3:0]        issue_tile;
  logic [LEAF_W-1:0] issue_leaf;
  logic              issue_next;
  logic              issue_last;
  logic              start_next;
  logic [LEAF_W-1:0] read_leaf;
  logic              read_last;
  logic              read_next;

  assign issue_last = ({1'b0, issue_leaf} + 1'b1) == leaves;
  assign start_next = draining & !next_exists & (todo != 16'd0) & (!issue_valid | issue_last);

  assign read_valid = issue_valid | start_now;
  assign read_half = start_now ? hand_half : half;
  assign read_addr = start_now ? {chosen_tile, 4'(0)} : {issue_tile, 4'(issue_leaf)};
  assign read_leaf = start_now ? '0 : issue_leaf;
  assign read_last = start_now ? (hand_leaves == 1) : issue_last;
  assign read_next = start_now ? 1'b0 : issue_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_tile <= '0;
      issue_leaf <= '0;
      issue_next <= 1'b0;
    end else if (start_tile) begin
      issue_valid <= !start_now || chosen.leaves != 1;
      issue_tile <= chosen_tile;
      issue_leaf <= LEAF_W'(start_now);
      issue_next <= 1'b0;
    end else if (issue_valid && !issue_last) begin
      issue_leaf <= issue_leaf + 1'b1;
      issue_next <= issue_next & !switch_tile;
    end else if (start_next) begin
      issue_valid <= 1'b1;
      issue_tile <= lowest(todo);
      issue_leaf <= '0;
      issue_next <= 1'b1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  // Cursor returns
  // The tag follows the read to the macro output. A read meant for the next
  // tile counts for the current one once the tree has moved on.
  logic              return_valid;
  logic [LEAF_W-1:0] return_leaf;
  logic              return_last;
  logic              return_next;
  logic              return_half;
  logic              count_valid;
  logic [7:0]        count_value;
  logic              count_last;
  logic              count_next;
  logic              count_to_tile;
  logic              count_to_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_leaf <= '0;
      return_last <= 1'b0;
      return_next <= 1'b0;
      return_half <= 1'b0;
      count_valid <= 1'b0;
      count_value <= '0;
      count_last <= 1'b0;
      count_next <= 1'b0;
    end else begin
      return_valid <= read_valid;
      return_leaf <= read_leaf;
      return_last <= read_last;
      return_next <= read_next & !switch_tile;
      return_half <= read_half;
      count_valid <= return_valid;
      if (return_valid) begin
        count_value <= cursor_data.count;
      end
      count_last <= return_last;
      count_next <= return_next & !switch_tile;
    end
  end

  assign cursor_data = return_half ? table_rdata[1] : table_rdata[0];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      cursor_load[i] = return_valid & (return_leaf == LEAF_W'(i));
    end
  end

  assign count_to_tile = count_valid & (!count_next | switch_tile);
  assign count_to_next = count_valid & count_next & !switch_tile;

  // Tile walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      half <= 1'b0;
      leaves <= '0;
      tile <= '0;
      todo <= '0;
      next_exists <= 1'b0;
      next_tile <= '0;
      advance_start <= 1'b0;
    end else begin
      advance_start <= start_tile;
      if (start_tile) begin
        draining <= 1'b1;
        half <= chosen.half;
        leaves <= chosen.leaves;
        tile <= chosen_tile;
        todo <= chosen.mask & ~(16'd1 << chosen_tile);
      end else begin
        if (half_end) begin
          draining <= 1'b0;
        end
        if (switch_tile) begin
          tile <= next_tile;
          next_exists <= 1'b0;
        end else if (start_next) begin
          next_exists <= 1'b1;
          next_tile <= lowest(todo);
          todo <= todo & ~(16'd1 << lowest(todo));
        end
      end
    end
  end

  // Entry counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_left <= '0;
      tile_counted <= 1'b0;
      next_sum <= '0;
      next_counted <= 1'b0;
    end else begin
      if (start_tile) begin
        tile_left <= '0;
      end else begin
        tile_left <= (switch_tile ? next_sum : tile_left)
                   + (count_to_tile ? 12'(count_value) : 12'd0)
                   - 12'(root_pop & !switch_tile);
      end

      if (start_tile || half_end) begin
        tile_counted <= 1'b0;
      end else if (switch_tile) begin
        tile_counted <= next_counted | (count_to_tile & count_last);
      end else if (count_to_tile && count_last) begin
        tile_counted <= 1'b1;
      end

      if (start_next) begin
        next_sum <= '0;
      end else if (count_to_next) begin
        next_sum <= next_sum + 12'(count_value);
      end

      if (start_next || switch_tile) begin
        next_counted <= 1'b0;
      end else if (count_to_next && count_last) begin
        next_counted <= 1'b1;
      end
    end
  end

  // Root opening
  // We wait for a tree at rest (no placeholder, every node full or without
  // child heads) and until no leaf of the tile asks for a word. From then on
  // a node only refills the slot its parent emptied, so at most one leaf pops
  // and at most one refill is asked per cycle, and that refill gets its bank
  // at once. No leaf runs dry and the tile leaves at one entry a cycle,
  // whatever the banks of its segments.
  logic tile_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
    end else if (start_tile || switch_tile || half_end) begin
      tile_open <= 1'b0;
    end else if (tile_counted && tree_settled && !shown_asking) begin
      tile_open <= 1'b1;
    end
  end

  // Leaves and root
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      advance[i] = (advance_start | switch_tile) & ((LEAF_W + 1)'(i) < leaves);
    end
  end

  assign drain_half = half;
  assign root_open = tile_open;
  assign root_tile = tile;
  assign root_last = tile_left == 12'd1;
  assign root_half_end = (tile_left == 12'd1) & !next_exists;

  // Free events
  logic [1:0] free_toggle;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      free_toggle[h] = (start_empty & (chosen.half == h[0])) | (half_done & (half_done_half == h[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bat_free <= '0;
    end else begin
      bat_free <= bat_free ^ free_toggle;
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

  queue_room: assert property (@(posedge clk) disable iff (!checking)
    push |-> queue_count != 2'd2);

  walk_complete: assert property (@(posedge clk) disable iff (!checking)
    half_end |-> todo == 16'd0 && !issue_valid);

  pop_counted: assert property (@(posedge clk) disable iff (!checking)
    root_pop |-> tile_counted && tile_left != 12'd0);

  next_read_in_time: assert property (@(posedge clk) disable iff (!checking)
    start_tile |-> !issue_valid);
`endif

endmodule
