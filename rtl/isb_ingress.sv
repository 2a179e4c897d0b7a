// Record port and chunk bookkeeping. Records pass a two-entry input buffer, a
// decode stage that checks the rectangle and builds its 64-tile mask, a count
// stage that adds the mask to the open chunk's tile counts, and an output
// register toward the run former. The word-aligned level of each slice is
// added one stage after the counts, so a record near the close level waits one
// cycle until the previous record's close decision is known.
module isb_ingress
  import isb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                rec_valid,
  input  logic [47:0]         rec_data,
  input  logic                rec_last,
  output logic                rec_ready,

  output logic                sort_valid,
  input  logic                sort_ready,
  output record_t             sort_record,
  output logic                sort_has_record,
  output logic                sort_end,

  output logic                desc_valid,
  input  logic                desc_ready,
  output logic                desc_empty,
  output logic                desc_last,
  output logic [7:0]          desc_records,
  output logic [63:0][7:0]    desc_counts,

  output logic                stat_record,
  output logic                stat_drop,
  output logic                status_chunk_open
);

  localparam int LEVEL_W = $clog2(HALF_ENTRIES) + 1;
  localparam logic [LEVEL_W-1:0] CLOSE_LEVEL = LEVEL_W'(CHUNK_CLOSE_LEVEL);
  localparam logic [LEVEL_W-1:0] NEAR_LEVEL = LEVEL_W'(CHUNK_CLOSE_LEVEL - RECORD_MAX_GROWTH);

  // Input buffer
  // The two entries are the pin registers. The ready register assumes that a
  // record arrives whenever it was high, which keeps the pins off its input.
  logic [1:0]        buffer_valid;
  logic [1:0][47:0]  buffer_data;
  logic [1:0]        buffer_last;
  logic              write_ptr;
  logic              read_ptr;
  logic              ready_q;
  logic              accept;
  logic              head_valid;
  record_t           head;
  logic              head_last;
  logic              head_pop;
  logic [1:0]        buffer_valid_next;

  assign rec_ready = ready_q & rst_n;
  assign accept = rec_valid & rec_ready;

  assign head_valid = buffer_valid[read_ptr];
  assign head = record_t'(buffer_data[read_ptr]);
  assign head_last = buffer_last[read_ptr];

  always_comb begin
    buffer_valid_next = buffer_valid;
    if (head_pop) begin
      buffer_valid_next[read_ptr] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_data <= '0;
      buffer_last <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready_q <= 1'b0;
      stat_record <= 1'b0;
    end else begin
      if (accept) begin
        buffer_valid[write_ptr] <= 1'b1;
        buffer_data[write_ptr] <= rec_data;
        buffer_last[write_ptr] <= rec_last;
        write_ptr <= !write_ptr;
      end
      if (head_pop) begin
        buffer_valid[read_ptr] <= 1'b0;
        read_ptr <= !read_ptr;
      end
      ready_q <= !(buffer_valid_next[0] & buffer_valid_next[1]) & !(ready_q & (buffer_valid_next[0] | buffer_valid_next[1]));
      stat_record <= accept;
    end
  end

  // Rectangle decode
  logic        head_bad;
  logic        head_keep;
  logic [7:0]  column_hit;
  logic [7:0]  row_hit;
  logic [63:0] head_tiles;

  assign head_bad = (head.x0 > head.x1) | (head.y0 > head.y1);
  assign head_keep = !head_bad | head_last;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_hit[i] = (3'(i) >= head.x0) & (3'(i) <= head.x1);
      row_hit[i] = (3'(i) >= head.y0) & (3'(i) <= head.y1);
    end
    for (int ty = 0; ty < 8; ty++) begin
      for (int tx = 0; tx < 8; tx++) begin
        head_tiles[ty * 8 + tx] = column_hit[tx] & row_hit[ty];
      end
    end
  end

  // Decode stage
  logic        decode_valid;
  record_t     decode_record;
  logic [63:0] decode_tiles;
  logic        decode_good;
  logic        decode_last;
  logic        decode_ready;
  logic        decode_move;

  assign head_pop = head_valid & decode_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_record <= '0;
      decode_tiles <= '0;
      decode_good <= 1'b0;
      decode_last <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      if (decode_ready) begin
        decode_valid <= head_valid & head_keep;
        decode_record <= head;
        decode_tiles <= head_tiles;
        decode_good <= !head_bad;
        decode_last <= head_last;
      end
      stat_drop <= head_pop & head_bad;
    end
  end

  // Count stage control
  // A record entering the count stage clears the tables first when the record
  // ahead of it closed the chunk. That decision is exact only once the record
  // ahead has been through the level adders, so near the close level the next
  // record waits for it.
  logic        count_valid;
  record_t     count_record;
  logic        count_good;
  logic        count_last;
  logic        count_close_known;
  logic        count_clear;
  logic        count_nonempty;
  logic [3:0][4:0] count_growth;
  logic        count_ready;
  logic        count_move;
  logic        count_close;
  logic        near_full;
  logic        last_close;
  logic        hazard;
  logic        clear;
  logic        desc_room;
  logic        output_ready;

  assign hazard = count_valid & !count_close_known & near_full;
  assign clear = count_valid ? count_close_known : last_close;
  assign decode_move = decode_valid & count_ready & !hazard;
  assign decode_ready = !decode_valid | decode_move;
  assign count_ready = !count_valid | count_move;
  assign count_move = count_valid & output_ready & (desc_room | !(count_close_known | near_full));

  // Tile counts
  logic [63:0][7:0] tile_count;
  logic [7:0]       chunk_records;
  logic [7:0]       chunk_records_next;
  logic             count_gclk;

  assign chunk_records_next = (clear ? 8'd0 : chunk_records) + 8'(decode_good);

  isb_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (decode_move | !rst_n),
    .test_mode (test_mode),
    .gclk      (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      tile_count <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        tile_count[t] <= (clear ? 8'd0 : tile_count[t]) + 8'(decode_tiles[t]);
      end
    end
  end

  // Level growth
  // Each covered tile whose count is even opens a new word, two entries.
  logic [63:0]     opens_word;
  logic [3:0][4:0] growth;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      opens_word[t] = decode_tiles[t] & (clear | !tile_count[t][0]);
    end
    for (int s = 0; s < 4; s++) begin
      growth[s] = '0;
      for (int local_tile = 0; local_tile < 16; local_tile++) begin
        growth[s] = growth[s] + 5'(opens_word[{local_tile[3:2], s[1], local_tile[1:0], s[0]}]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_record <= '0;
      count_good <= 1'b0;
      count_last <= 1'b0;
      count_close_known <= 1'b0;
      count_clear <= 1'b0;
      count_nonempty <= 1'b0;
      count_growth <= '0;
      chunk_records <= '0;
    end else begin
      if (count_ready) begin
        count_valid <= decode_move;
      end
      if (decode_move) begin
        count_record <= decode_record;
        count_good <= decode_good;
        count_last <= decode_last;
        count_close_known <= decode_last | (chunk_records_next == 8'(CHUNK_RECORDS));
        count_clear <= clear;
        count_nonempty <= chunk_records_next != 8'd0;
        count_growth <= growth;
        chunk_records <= chunk_records_next;
      end
    end
  end

  // Slice levels
  logic [3:0][LEVEL_W-1:0] level;
  logic [3:0][LEVEL_W-1:0] level_next;
  logic [3:0]              over;
  logic [3:0]              near;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      level_next[s] = (count_clear ? '0 : level[s]) + LEVEL_W'({count_growth[s], 1'b0});
      over[s] = level_next[s] > CLOSE_LEVEL;
      near[s] = level_next[s] > NEAR_LEVEL;
    end
  end

  assign count_close = count_close_known | (|over);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      near_full <= 1'b0;
      last_close <= 1'b1;
    end else if (count_move) begin
      level <= level_next;
      near_full <= (|near) & !count_close;
      last_close <= count_close;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_chunk_open <= 1'b0;
    end else if (decode_move & decode_good) begin
      status_chunk_open <= 1'b1;
    end else if (count_move & count_close) begin
      status_chunk_open <= 1'b0;
    end
  end

  // Output to the run former
  // A dropped record that closes a non-empty chunk is sent as an end mark
  // without a record.
  logic send;

  assign send = count_good | (count_close & count_nonempty);
  assign output_ready = !sort_valid | sort_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      sort_record <= '0;
      sort_has_record <= 1'b0;
      sort_end <= 1'b0;
    end else begin
      if (output_ready) begin
        sort_valid <= count_move & send;
      end
      if (count_move) begin
        sort_record <= count_record;
        sort_has_record <= count_good;
        sort_end <= count_close & count_nonempty;
      end
    end
  end

  // Descriptor queue
  typedef struct packed {
    logic             empty;
    logic             last;
    logic [7:0]       records;
    logic [63:0][7:0] counts;
  } descriptor_t;

  logic [1:0]         queue_valid;
  descriptor_t [1:0]  queue;
  logic               queue_write_ptr;
  logic               queue_read_ptr;
  logic               push;
  logic               pop;
  descriptor_t        closed;

  assign desc_room = !(queue_valid[0] & queue_valid[1]);
  assign push = count_move & count_close;
  assign pop = desc_valid & desc_ready;

  assign closed.empty = !count_nonempty;
  assign closed.last = count_last;
  assign closed.records = chunk_records;
  assign closed.counts = tile_count;

  for (genvar e = 0; e < 2; e++) begin : entry
    logic        gclk;
    descriptor_t stored;

    isb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (queue_write_ptr == e[0])) | !rst_n),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= closed;
      end
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
    end else begin
      if (push) begin
        queue_valid[queue_write_ptr] <= 1'b1;
        queue_write_ptr <= !queue_write_ptr;
      end
      if (pop) begin
        queue_valid[queue_read_ptr] <= 1'b0;
        queue_read_ptr <= !queue_read_ptr;
      end
    end
  end

  assign desc_valid = queue_valid[queue_read_ptr];
  assign desc_empty = queue[queue_read_ptr].empty;
  assign desc_last = queue[queue_read_ptr].last;
  assign desc_records = queue[queue_read_ptr].records;
  assign desc_counts = queue[queue_read_ptr].counts;

endmodule
