// Fill side of a slice. Words of the fill stream pass from the input FIFO to a
// word register, where an entry gives up one local tile per cycle, lowest first.
// The tile's segment state then places the entry in its pair, writes the
// cursor on the first entry of the chunk and queues each finished word for its
// bank. A close word waits until every write has left the queues, then hands
// the half to the drain side and moves the fill to the other half.
module isb_fill
  import isb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        fill_valid,
  input  logic [FILL_W-1:0]           fill_data,
  output logic                        fill_credit,

  output logic [3:0]                  wr_valid,
  output logic [3:0][7:0]             wr_addr,
  output logic [3:0][63:0]            wr_data,
  input  logic [3:0]                  wr_ready,

  output logic                        cur_we,
  output logic                        cur_half,
  output logic [7:0]                  cur_addr,
  output logic [$bits(cursor_t)-1:0]  cur_wdata,

  output logic                        hand_valid,
  output logic                        hand_half,
  output logic [4:0]                  hand_leaves,
  output logic [LOCAL_TILES-1:0]      hand_mask
);

  localparam int BANKS = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int ROW_W = 7;
  localparam int QUEUE_W = ROW_W + 64;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 1;

  logic fill_half;

  // input FIFO
  logic                          fifo_pop;
  logic [FILL_W-1:0]             fifo_head;
  logic [$clog2(FILL_DEPTH):0]   fifo_count;

  isb_fill_fifo #(
    .WIDTH (FILL_W),
    .DEPTH (FILL_DEPTH)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (fill_valid),
    .push_data (fill_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= fifo_pop;
    end
  end

  // word register
  logic                    word_valid;
  logic [1:0]              word_tag;
  logic [LOCAL_TILES-1:0]  word_mask;
  logic [31:0]             word_low;
  logic                    word_clk;
  logic                    word_done;
  fill_entry_t             fifo_word;
  logic [3:0]              word_tile;
  logic [4:0]              close_leaves;
  logic                    close_half;

  assign fifo_pop = fifo_count != '0 && (!word_valid || word_done);
  assign fifo_word = fill_entry_t'(fifo_head);

  isb_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (fifo_pop || !rst_n),
    .test_mode (test_mode),
    .gclk      (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_tag <= '0;
      word_low <= '0;
    end else begin
      word_tag <= fifo_word.tag;
      word_low <= fifo_word.entry;
    end
  end

  // cursor and close fields below the entry's mask
  assign word_tile = word_low[3:0];
  assign {close_half, close_leaves} = word_low[5:0];

  // tile pick, lowest mask bit first
  logic [LOCAL_TILES-1:0]  mask_below;
  logic [LOCAL_TILES-1:0]  mask_lowest;
  logic [LOCAL_TILES-1:0]  mask_rest;
  logic [3:0]              pick_tile;

  always_comb begin
    for (int i = 0; i < LOCAL_TILES; i++) begin
      mask_below[i] = (word_mask & LOCAL_TILES'((1 << i) - 1)) != '0;
    end
  end

  assign mask_lowest = word_mask & ~mask_below;
  assign mask_rest = word_mask & mask_below;

  // The last tile of an entry is flagged a cycle ahead, which keeps the mask
  // decode out of the pop path.
  logic word_single;
  logic fifo_single;
  logic rest_single;

  always_comb begin
    fifo_single = 1'b1;
    rest_single = 1'b1;
    for (int i = 1; i < LOCAL_TILES; i++) begin
      if (fifo_word.mask[i] && (fifo_word.mask & LOCAL_TILES'((1 << i) - 1)) != '0) begin
        fifo_single = 1'b0;
      end
      if (mask_rest[i] && (mask_rest & LOCAL_TILES'((1 << i) - 1)) != '0) begin
        rest_single = 1'b0;
      end
    end
  end

  always_comb begin
    pick_tile = '0;
    for (int i = 0; i < LOCAL_TILES; i++) begin
      pick_tile = pick_tile | (mask_lowest[i] ? 4'(i) : 4'd0);
    end
  end

  // queue room
  // An entry is let through only if every bank queue has a slot left after
  // the writes that may still be in the pipeline, because its own bank is
  // known only once the tile state has been read. The entry in the tile stage
  // counts against every bank to keep the tile read out of this path.
  logic                          op_valid;
  logic                          op_entry;
  logic                          op_write;
  logic [BANKS-1:0]              write_push;
  logic [BANKS-1:0][COUNT_W-1:0] queue_count;
  logic [BANKS-1:0]              bank_room;
  logic                          queue_room;
  logic                          queues_empty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_room[b] = queue_count[b]
                   + COUNT_W'(write_push[b])
                   + COUNT_W'(op_valid && op_entry)
                   < COUNT_W'(QUEUE_DEPTH);
    end
  end

  assign queue_room = &bank_room;

  always_comb begin
    queues_empty = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      queues_empty = queues_empty && queue_count[b] == '0;
    end
  end

  // word handling
  logic is_entry;
  logic is_cursor;
  logic is_close;
  logic issue_entry;
  logic issue_cursor;
  logic issue;
  logic close_go;

  assign is_entry = word_valid && word_tag == FILL_ENTRY;
  assign is_cursor = word_valid && word_tag == FILL_CURSOR;
  assign is_close = word_valid && word_tag == FILL_CLOSE;

  assign issue_entry = is_entry && queue_room && word_mask != '0;
  assign issue_cursor = is_cursor;
  assign issue = issue_entry || issue_cursor;

  assign close_go = is_close && !op_valid && write_push == '0 && queues_empty && !hand_valid;

  always_comb begin
    word_done = 1'b1;
    if (is_entry) begin
      word_done = queue_room && word_single;
    end else if (is_close) begin
      word_done = close_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_mask <= '0;
      word_single <= 1'b1;
    end else begin
      word_valid <= fifo_pop || (word_valid && !word_done);
      if (fifo_pop) begin
        word_mask <= fifo_word.mask;
        word_single <= fifo_single;
      end else if (issue_entry) begin
        word_mask <= mask_rest;
        word_single <= rest_single;
      end
    end
  end

  // tile operation register
  logic                    op_clk;
  logic [3:0]              op_tile;
  logic [LOCAL_TILES-1:0]  op_hit;
  logic [LOCAL_TILES-1:0]  cursor_hit;
  logic [31:0]             op_payload;

  always_comb begin
    cursor_hit = '0;
    cursor_hit[word_tile] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  isb_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (issue || !rst_n),
    .test_mode (test_mode),
    .gclk      (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (!rst_n) begin
      op_entry <= 1'b0;
      op_tile <= '0;
      op_hit <= '0;
      op_payload <= '0;
    end else begin
      op_entry <= issue_entry;
      op_tile <= issue_entry ? pick_tile : word_tile;
      op_hit <= issue_entry ? mask_lowest : cursor_hit;
      op_payload <= word_low;
    end
  end

  logic [7:0] op_count;
  logic [9:0] op_base;
  logic [3:0] op_leaf;

  assign {op_count, op_base, op_leaf} = op_payload[25:4];

  // segment state per local tile
  logic [LOCAL_TILES-1:0][7:0]  tile_remaining;
  logic [LOCAL_TILES-1:0][8:0]  tile_word;
  logic [LOCAL_TILES-1:0]       tile_odd;
  logic [LOCAL_TILES-1:0]       tile_started;
  logic [LOCAL_TILES-1:0][31:0] tile_held;

  logic [7:0]  sel_remaining;
  logic [8:0]  sel_word;
  logic        sel_odd;
  logic        sel_started;
  logic [31:0] sel_held;

  // one-hot read of the addressed tile
  always_comb begin
    sel_remaining = '0;
    sel_word = '0;
    sel_odd = 1'b0;
    sel_started = 1'b0;
    sel_held = '0;
    for (int t = 0; t < LOCAL_TILES; t++) begin
      sel_remaining = sel_remaining | (op_hit[t] ? tile_remaining[t] : 8'd0);
      sel_word = sel_word | (op_hit[t] ? tile_word[t] : 9'd0);
      sel_odd = sel_odd | (op_hit[t] && tile_odd[t]);
      sel_started = sel_started | (op_hit[t] && tile_started[t]);
      sel_held = sel_held | (op_hit[t] ? tile_held[t] : 32'd0);
    end
  end

  // a cursor loads the segment
  logic [7:0] load_remaining;
  logic [8:0] load_word;
  logic       load_started;

  assign load_remaining = op_count;
  assign load_word = op_base[9:1];
  assign load_started = op_count == '0;

  for (genvar t = 0; t < LOCAL_TILES; t++) begin : g_tile
    logic        hit;
    logic        state_clk;
    logic        held_clk;
    logic [7:0]  remaining;
    logic [8:0]  word;
    logic        odd;
    logic        started;
    logic [31:0] held;
    logic [7:0]  step_remaining;
    logic [8:0]  step_word;

    assign hit = op_valid && op_hit[t];

    // Each tile steps its own pointer and count, because a shared step
    // behind the tile read did not fit in the cycle.
    assign step_remaining = remaining - 8'd1;
    assign step_word = word + 9'(odd);

    isb_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (hit || !rst_n),
      .test_mode (test_mode),
      .gclk      (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        remaining <= '0;
        word <= '0;
        odd <= 1'b0;
        started <= 1'b0;
      end else if (op_entry) begin
        remaining <= step_remaining;
        word <= step_word;
        odd <= !odd;
        started <= 1'b1;
      end else begin
        remaining <= load_remaining;
        word <= load_word;
        odd <= 1'b0;
        started <= load_started;
      end
    end

    // even slot held until its partner arrives
    isb_clock_gate u_held_gate (
      .clk       (clk),
      .enable    ((hit && op_entry && !odd) || !rst_n),
      .test_mode (test_mode),
      .gclk      (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= op_payload;
      end
    end

    assign tile_remaining[t] = remaining;
    assign tile_word[t] = word;
    assign tile_odd[t] = odd;
    assign tile_started[t] = started;
    assign tile_held[t] = held;
  end

  // chunk leaf and non-empty mask
  logic [3:0] leaf;
  logic       set_mask;

  assign set_mask = op_valid && !op_entry && op_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf <= '0;
      hand_mask <= '0;
    end else begin
      if (op_valid && !op_entry) begin
        leaf <= op_leaf;
      end
      if (hand_valid) begin
        hand_mask <= '0;
      end else if (set_mask) begin
        hand_mask <= hand_mask | op_hit;
      end
    end
  end

  // bank word out of the pair
  logic                write_clk;
  logic [ROW_W-1:0]    write_row;
  logic [63:0]         write_data;

  assign op_write = op_valid && op_entry && (sel_odd || sel_remaining == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_push <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_push[b] <= op_write && sel_word[1:0] == 2'(b);
      end
    end
  end

  isb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (op_write || !rst_n),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  // an even last entry is written with a zero pad slot
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_row <= '0;
      write_data <= '0;
    end else begin
      write_row <= sel_word[8:2];
      write_data <= sel_odd ? {op_payload, sel_held} : {32'd0, op_payload};
    end
  end

  // cursor write
  // The first entry of a segment still sees the cursor's values, so its
  // remaining count and word pointer give the count and base.
  logic    cursor_go;
  logic    cursor_clk;
  cursor_t cursor_next;

  assign cursor_go = op_valid && (op_entry ? !sel_started : op_count == '0);

  always_comb begin
    if (op_entry) begin
      cursor_next.first_key = op_payload[31:16];
      cursor_next.count = sel_remaining;
      cursor_next.base = {sel_word, 1'b0};
    end else begin
      cursor_next.first_key = '0;
      cursor_next.count = '0;
      cursor_next.base = op_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_we <= 1'b0;
    end else begin
      cur_we <= cursor_go;
    end
  end

  isb_clock_gate u_cursor_gate (
    .clk       (clk),
    .enable    (cursor_go || !rst_n),
    .test_mode (test_mode),
    .gclk      (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (!rst_n) begin
      cur_addr <= '0;
      cur_wdata <= '0;
    end else begin
      cur_addr <= {op_tile, op_entry ? leaf : op_leaf};
      cur_wdata <= cursor_next;
    end
  end

  assign cur_half = fill_half;

  // bank write queues
  logic [BANKS-1:0][QUEUE_W-1:0] queue_head;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic push;

    assign push = write_push[b];

    isb_fill_fifo #(
      .WIDTH (QUEUE_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (push),
      .push_data ({write_row, write_data}),
      .pop       (wr_valid[b] && wr_ready[b]),
      .head      (queue_head[b]),
      .count     (queue_count[b])
    );

    assign wr_valid[b] = queue_count[b] != '0;
    assign wr_addr[b] = {fill_half, queue_head[b][QUEUE_W-1:64]};
    assign wr_data[b] = queue_head[b][63:0];
  end

  // handover
  // The mask and half registers drive the handover outputs directly. They
  // change at the end of the pulse, and the next batch cannot reach them
  // before, because its first cursor word is still in the word register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_valid <= 1'b0;
      hand_leaves <= '0;
      fill_half <= 1'b0;
    end else begin
      hand_valid <= close_go;
      if (close_go) begin
        hand_leaves <= close_leaves;
      end
      if (hand_valid) begin
        fill_half <= !fill_half;
      end
    end
  end

  assign hand_half = fill_half;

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

  a_tag_known: assert property (@(posedge clk) disable iff (!checking)
    word_valid |-> word_tag != 2'b11);

  a_close_half: assert property (@(posedge clk) disable iff (!checking)
    close_go |-> close_half == fill_half);

  a_close_leaves: assert property (@(posedge clk) disable iff (!checking)
    close_go |-> close_leaves != '0 && close_leaves <= 5'(LEAVES));

  a_close_complete: assert property (@(posedge clk) disable iff (!checking)
    close_go |-> tile_remaining == '0);

  a_entry_expected: assert property (@(posedge clk) disable iff (!checking)
    op_valid && op_entry |-> sel_remaining != '0);

  a_single_flag: assert property (@(posedge clk) disable iff (!checking)
    is_entry |-> word_single == $onehot0(word_mask));

  a_hit_onehot: assert property (@(posedge clk) disable iff (!checking)
    op_valid |-> $onehot(op_hit) && op_hit[op_tile]);

  a_segment_done: assert property (@(posedge clk) disable iff (!checking)
    op_valid && !op_entry |-> sel_remaining == '0);

  a_segment_fits: assert property (@(posedge clk) disable iff (!checking)
    op_valid && !op_entry |-> !op_base[0]
      && op_count <= 8'(CHUNK_RECORDS)
      && 11'(op_base) + 11'(op_count) <= 11'(HALF_ENTRIES));

  a_hand_quiet: assert property (@(posedge clk) disable iff (!checking)
    hand_valid |-> !cur_we && !set_mask && write_push == '0);
`endif

endmodule
