// One leaf of the slice's merge tree. It fetches its segment of the current
// tile word by word from the run banks into an eight-entry shift FIFO whose
// first slot is the head, and asks for a word only while the stored and
// in-flight entries leave room for two more. A head known only by its key
// (cursor just read, word not yet back, FIFO run dry) shows that key as a
// lower bound and is not arrived. Once its segment is given out, the leaf
// loads its next cursor and prefetches it, but hides the head until the tree
// moves to the next tile.
module isb_leaf
  import isb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // cursors
  input  logic        cursor_load,
  input  cursor_t     cursor_data,
  input  logic        advance,
  input  logic        half,

  // refill request
  output logic        req_valid,
  output logic        req_first,
  output logic        req_hidden,
  output logic [1:0]  req_bank,
  output logic [7:0]  req_addr,
  input  logic        req_grant,

  // returned word
  input  logic        word_valid,
  input  logic [63:0] word_data,

  // head
  output logic        head_valid,
  output logic        head_arrived,
  output logic [15:0] head_key,
  output entry_t      head_data,
  input  logic        pop
);

  localparam int DEPTH = 8;

  // Next cursor
  logic    next_valid;
  cursor_t next_cursor;
  logic    to_next;
  logic    gclk_next;

  // Segment state
  logic       pending;
  logic       ahead;
  logic       early;
  logic       first;
  logic       load_current;
  logic       set_pending;
  cursor_t    load_cursor;
  logic [8:0] fetch_word;
  logic [7:0] fetch_left;
  logic [7:0] show_left;
  logic       fetch_more;
  logic       room;
  logic [3:0] occupied;
  logic [3:0] stored;

  assign early = !advance & !ahead & !pending & next_valid & (show_left == 8'd0);
  assign load_current = (advance & !ahead & (next_valid | cursor_load))
                      | (!advance & cursor_load & pending)
                      | early;
  assign set_pending = advance & !ahead & !next_valid & !cursor_load;
  assign to_next = cursor_load & !advance & !pending;
  assign load_cursor = ((advance & next_valid) | early) ? next_cursor : cursor_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (advance || early) begin
      next_valid <= 1'b0;
    end else if (to_next) begin
      next_valid <= 1'b1;
    end
  end

  isb_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (to_next | !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_next)
  );

  always_ff @(posedge gclk_next) begin
    if (!rst_n) begin
      next_cursor <= '0;
    end else begin
      next_cursor <= cursor_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (set_pending) begin
      pending <= 1'b1;
    end else if (load_current) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 1'b0;
    end else if (advance) begin
      ahead <= 1'b0;
    end else if (early) begin
      ahead <= 1'b1;
    end
  end

  // Refill requests
  // The request is the AND of two flags kept one cycle ahead, so the
  // arbiter starts from flops. The room flag looks at the occupancy after
  // this cycle's grant and pop. A hidden segment's words are not urgent.
  logic [3:0] occupied_next;

  assign req_valid = fetch_more & room;
  assign req_first = first & !ahead;
  assign req_hidden = ahead;
  assign req_bank = fetch_word[1:0];
  assign req_addr = {half, fetch_word[8:2]};

  always_comb begin
    occupied_next = occupied;
    if (req_grant) begin
      occupied_next = occupied_next + 4'd2;
    end
    if (pop) begin
      occupied_next = occupied_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= '0;
      fetch_left <= '0;
      fetch_more <= 1'b0;
      first <= 1'b0;
      occupied <= '0;
      room <= 1'b0;
    end else if (load_current) begin
      fetch_word <= load_cursor.base[9:1];
      fetch_left <= load_cursor.count;
      fetch_more <= load_cursor.count != 8'd0;
      first <= 1'b1;
      occupied <= '0;
      room <= 1'b1;
    end else begin
      if (req_grant) begin
        fetch_word <= fetch_word + 9'd1;
        fetch_left <= (fetch_left > 8'd2) ? fetch_left - 8'd2 : 8'd0;
        fetch_more <= fetch_left > 8'd2;
        first <= 1'b0;
      end
      occupied <= occupied_next;
      room <= occupied_next <= 4'(DEPTH - 2);
    end
  end

  // Head state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show_left <= '0;
      head_valid <= 1'b0;
    end else if (load_current) begin
      show_left <= load_cursor.count;
      head_valid <= !early & (load_cursor.count != 8'd0);
    end else if (advance && ahead) begin
      head_valid <= show_left != 8'd0;
    end else if (set_pending) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      show_left <= show_left - 8'd1;
      head_valid <= show_left != 8'd1;
    end
  end

  // FIFO fill level
  // Pad slots of an odd segment are stored like entries and dropped when the
  // leaf moves to the next tile.
  logic [3:0] stored_next;

  always_comb begin
    stored_next = stored;
    if (word_valid) begin
      stored_next = stored_next + 4'd2;
    end
    if (pop) begin
      stored_next = stored_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      head_arrived <= 1'b0;
    end else if (load_current || set_pending) begin
      stored <= '0;
      head_arrived <= 1'b0;
    end else begin
      stored <= stored_next;
      head_arrived <= stored_next != 4'd0;
    end
  end

  // FIFO slots
  // Slot 0 is the head. The low entry of a returned word goes to the first
  // free slot after this cycle's pop and the high entry to the one above.
  logic [DEPTH-1:0] write_low;
  logic [DEPTH-1:0] write_high;
  logic [3:0]       write_slot;
  logic             slots_enable;
  logic             gclk_slots;
  entry_t           slot [DEPTH];
  entry_t           slot_next [DEPTH];

  assign write_slot = pop ? stored - 4'd1 : stored;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_low[k] = word_valid & (write_slot == 4'(k));
      write_high[k] = word_valid & (write_slot == 4'(k - 1));
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write_low[k]) begin
        slot_next[k] = word_data[31:0];
      end else if (write_high[k]) begin
        slot_next[k] = word_data[63:32];
      end else if (pop && k < DEPTH - 1 && !(k == 0 && stored == 4'd1)) begin
        slot_next[k] = slot[(k + 1) % DEPTH];
      end else begin
        slot_next[k] = slot[k];
      end
    end

    // A fresh segment shows its cursor key, a pending leaf shows key 0.
    if (load_current) begin
      slot_next[0] = '{key: load_cursor.first_key, id: 16'd0};
    end else if (set_pending) begin
      slot_next[0] = '0;
    end
  end

  assign slots_enable = word_valid | pop | load_current | set_pending | !rst_n;

  isb_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slots_enable),
    .test_mode (test_mode),
    .gclk      (gclk_slots)
  );

  always_ff @(posedge gclk_slots) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!rst_n) begin
        slot[k] <= '0;
      end else begin
        slot[k] <= slot_next[k];
      end
    end
  end

  assign head_key = slot[0].key;
  assign head_data = slot[0];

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

  no_cursor_overrun: assert property (@(posedge clk) disable iff (!checking)
    cursor_load |-> !(next_valid && !advance));

  advance_when_drained: assert property (@(posedge clk) disable iff (!checking)
    advance && !ahead |-> show_left == 8'd0 && occupied == stored);

  hidden_not_popped: assert property (@(posedge clk) disable iff (!checking)
    ahead |-> !head_valid && !cursor_load);

  pop_when_arrived: assert property (@(posedge clk) disable iff (!checking)
    pop |-> head_valid && head_arrived);

  fifo_bounded: assert property (@(posedge clk) disable iff (!checking)
    occupied <= 4'(DEPTH) && stored <= occupied);
`endif

endmodule
