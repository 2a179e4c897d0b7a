// Scatter unit: holds the two sorted buffers and turns the allocator's jobs
// into the four slices' fill streams. The reader takes each sorted chunk at
// one record per cycle and queues the record for every slice its rectangle
// reaches, with an end mark on the chunk's last record. Each stream then runs
// on its own from the job queue, the count slot and its entry queue, so a slow
// slice stalls the reader only once its queue is full.
module isb_scatter
  import isb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int JOB_DEPTH = 4,
  // slices 2 and 3 lie farther east on the south channel
  parameter logic [3:0][1:0] CHANNEL_STAGES = {2'd2, 2'd2, 2'd1, 2'd1}
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // sorted buffers, written by the run merger
  input  logic                 sorted_we,
  input  logic                 sorted_wbuf,
  input  logic [6:0]           sorted_waddr,
  input  logic [47:0]          sorted_wdata,
  input  logic                 sorted_done,
  output logic                 sorted_release,

  // jobs from the allocator
  output logic                 job_space,
  output logic                 counts_free,
  input  logic                 job_write,
  input  logic                 job_close_before,
  input  logic                 job_close_before_half,
  input  logic [LEAF_W:0]      job_close_before_leaves,
  input  logic                 job_chunk,
  input  logic [LEAF_W-1:0]    job_leaf,
  input  logic [7:0]           job_records,
  input  logic                 job_close_after,
  input  logic                 job_half,
  input  logic [63:0][7:0]     job_counts,
  output logic [3:0][1:0]      slice_free,

  // slices
  output logic [3:0]           fill_valid,
  output logic [3:0][FILL_W-1:0] fill_data,
  input  logic [3:0]           fill_credit,
  input  logic [3:0][1:0]      bat_free
);

  localparam int JOB_PTR_W = $clog2(JOB_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int QUEUE_W = 2 + 12 + 32;

  // startup hold
  // The slices leave reset two cycles after the top, so no fill word is sent
  // in the first eight cycles.
  logic [3:0] startup;
  logic       streams_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
    end else if (!startup[3]) begin
      startup <= startup + 1'b1;
    end
  end

  assign streams_enabled = startup[3];

  // job queue, read by the reader and by every stream at its own place
  typedef struct packed {
    logic              close_before;
    logic              close_before_half;
    logic [LEAF_W:0]   close_before_leaves;
    logic              chunk;
    logic [LEAF_W-1:0] leaf;
    logic              close_after;
    logic              half;
  } job_t;

  job_t                 jobs [JOB_DEPTH];
  logic [7:0]           job_length [JOB_DEPTH];
  logic [JOB_PTR_W:0]   job_write_ptr;
  logic [JOB_PTR_W:0]   reader_ptr;
  logic [3:0][JOB_PTR_W:0] stream_ptr;
  logic                 reader_advance;
  logic [3:0]           stream_done;
  logic                 queue_full;

  // Space is taken from the registered pointers and counts a write of this
  // cycle as well, so a job written next cycle always finds a slot.
  always_comb begin
    queue_full = (job_write_ptr - reader_ptr) + (JOB_PTR_W + 1)'(job_write) >= (JOB_PTR_W + 1)'(JOB_DEPTH);
    for (int k = 0; k < 4; k++) begin
      if ((job_write_ptr - stream_ptr[k]) + (JOB_PTR_W + 1)'(job_write) >= (JOB_PTR_W + 1)'(JOB_DEPTH)) begin
        queue_full = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_space <= 1'b0;
      job_write_ptr <= '0;
      reader_ptr <= '0;
      stream_ptr <= '0;
      for (int j = 0; j < JOB_DEPTH; j++) begin
        jobs[j] <= '0;
        job_length[j] <= '0;
      end
    end else begin
      job_space <= !queue_full;
      if (job_write) begin
        job_write_ptr <= job_write_ptr + 1'b1;
        jobs[job_write_ptr[JOB_PTR_W-1:0]] <= '{
          close_before:        job_close_before,
          close_before_half:   job_close_before_half,
          close_before_leaves: job_close_before_leaves,
          chunk:               job_chunk,
          leaf:                job_leaf,
          close_after:         job_close_after,
          half:                job_half
        };
        job_length[job_write_ptr[JOB_PTR_W-1:0]] <= job_records;
      end
      if (reader_advance) begin
        reader_ptr <= reader_ptr + 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (stream_done[k]) begin
          stream_ptr[k] <= stream_ptr[k] + 1'b1;
        end
      end
    end
  end

  // count slot, one chunk's tile counts until every stream has sent its cursors
  logic              counts_valid;
  logic [3:0]        counts_used;
  logic [3:0]        counts_taken;
  logic [63:0][7:0]  counts;
  logic              counts_clk;

  isb_clock_gate u_counts_gate (
    .clk       (clk),
    .enable    ((job_write && job_chunk) || !rst_n),
    .test_mode (test_mode),
    .gclk      (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      counts <= job_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_valid <= 1'b0;
      counts_taken <= '0;
    end else if (job_write && job_chunk) begin
      counts_valid <= 1'b1;
      counts_taken <= '0;
    end else if (counts_taken == 4'hf) begin
      counts_valid <= 1'b0;
      counts_taken <= '0;
    end else begin
      counts_taken <= counts_taken | counts_used;
    end
  end

  assign counts_free = !counts_valid;

  // sorted buffers
  logic [1:0]       buffer_ready;
  logic             done_buffer;
  logic             read_buffer;
  logic             read_issue;
  logic [6:0]       read_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar b = 0; b < 2; b++) begin : g_sorted
    isb_rf_128x64 u_sorted (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .write     (sorted_we && sorted_wbuf == 1'(b)),
      .waddr     (sorted_waddr),
      .wdata     ({16'h0000, sorted_wdata}),
      .read      (read_issue && read_buffer == 1'(b)),
      .raddr     (read_addr),
      .rdata     (read_data[b])
    );
  end

  // reader
  logic                   reading;
  logic [6:0]             last_addr;
  logic                   room;
  logic                   read_valid;
  logic                   read_last;
  logic                   read_from;
  logic                   decode_valid;
  logic [3:0][QUEUE_COUNT_W-1:0] queue_count;
  logic                   reader_chunk;
  logic [7:0]             reader_records;

  assign reader_chunk = jobs[reader_ptr[JOB_PTR_W-1:0]].chunk;
  assign reader_records = job_length[reader_ptr[JOB_PTR_W-1:0]];

  // Every record in flight may still push one word into each queue, so a
  // read is issued only if each queue has a slot for it and for those.
  always_comb begin
    room = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ((QUEUE_COUNT_W + 1)'(queue_count[k]) + (QUEUE_COUNT_W + 1)'(read_valid)
          + (QUEUE_COUNT_W + 1)'(decode_valid) >= (QUEUE_COUNT_W + 1)'(QUEUE_DEPTH)) begin
        room = 1'b0;
      end
    end
  end

  assign read_issue = reading && room;
  assign reader_advance = (read_issue && read_addr == last_addr)
                       || (!reading && reader_ptr != job_write_ptr && !reader_chunk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready <= '0;
      done_buffer <= 1'b0;
      read_buffer <= 1'b0;
      reading <= 1'b0;
      read_addr <= '0;
      last_addr <= '0;
      sorted_release <= 1'b0;
    end else begin
      if (sorted_done) begin
        buffer_ready[done_buffer] <= 1'b1;
        done_buffer <= !done_buffer;
      end

      sorted_release <= 1'b0;
      if (!reading) begin
        if (reader_ptr != job_write_ptr && reader_chunk && buffer_ready[read_buffer]) begin
          reading <= 1'b1;
          read_addr <= '0;
          last_addr <= 7'(reader_records - 1'b1);
        end
      end else if (read_issue) begin
        read_addr <= read_addr + 1'b1;
        if (read_addr == last_addr) begin
          reading <= 1'b0;
          buffer_ready[read_buffer] <= 1'b0;
          read_buffer <= !read_buffer;
          sorted_release <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_from <= 1'b0;
    end else begin
      read_valid <= read_issue;
      read_last <= read_addr == last_addr;
      read_from <= read_buffer;
    end
  end

  // rectangle decode
  // The queues keep the rectangle, and each stream decodes its own tile mask
  // at the queue head.
  // verilator lint_off UNUSEDSIGNAL
  record_t          record;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]       column_hit;
  logic [7:0]       row_hit;
  logic [3:0]       reach_next;
  logic             decode_last;
  entry_t           decode_entry;
  logic [11:0]      decode_rect;
  logic [3:0]       decode_reach;
  logic             decode_clk;

  assign record = record_t'(read_data[read_from][47:0]);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_hit[i] = 3'(i) >= record.x0 && 3'(i) <= record.x1;
      row_hit[i] = 3'(i) >= record.y0 && 3'(i) <= record.y1;
    end
    for (int s = 0; s < 4; s++) begin
      reach_next[s] = (column_hit & {4{2'(1 << (s & 1))}}) != '0
                   && (row_hit & {4{2'(1 << (s >> 1))}}) != '0;
    end
  end

  isb_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (read_valid || !rst_n),
    .test_mode (test_mode),
    .gclk      (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      decode_last <= 1'b0;
      decode_entry <= '0;
      decode_rect <= '0;
      decode_reach <= '0;
    end else begin
      decode_last <= read_last;
      decode_entry <= '{key: record.key, id: record.id};
      decode_rect <= {record.y1, record.y0, record.x1, record.x0};
      decode_reach <= reach_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= read_valid;
    end
  end

  // one entry queue, stream and channel per slice
  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic               push;
    logic               pop;
    logic [QUEUE_W-1:0] head;
    logic               head_end;
    logic               head_has_entry;
    logic [11:0]        head_rect;
    logic [2:0]         head_x0;
    logic [2:0]         head_x1;
    logic [2:0]         head_y0;
    logic [2:0]         head_y1;
    logic [15:0]        head_mask;
    entry_t             head_entry;
    logic [15:0][7:0]   slice_counts;
    logic               job_pending;
    job_t               job;
    logic               send_valid;
    logic [FILL_W-1:0]  send_data;
    logic               credit_return;

    assign push = decode_valid && (decode_reach[k] || decode_last);

    isb_scatter_queue #(
      .WIDTH (QUEUE_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (push),
      .push_data ({decode_last, decode_reach[k], decode_rect, decode_entry}),
      .pop       (pop),
      .head      (head),
      .count     (queue_count[k])
    );

    assign {head_end, head_has_entry, head_rect, head_entry} = head;
    assign {head_y1, head_y0, head_x1, head_x0} = head_rect;

    // local tile t of slice k is tile (tx, ty) = ({t[1:0], k[0]}, {t[3:2], k[1]})
    always_comb begin
      for (int t = 0; t < 16; t++) begin
        logic [2:0] tx;
        logic [2:0] ty;
        tx = {2'(t), 1'(k)};
        ty = {2'(t >> 2), 1'(k >> 1)};
        head_mask[t] = tx >= head_x0 && tx <= head_x1 && ty >= head_y0 && ty <= head_y1;
        slice_counts[t] = counts[{ty, tx}];
      end
    end

    assign job_pending = stream_ptr[k] != job_write_ptr;
    assign job = jobs[stream_ptr[k][JOB_PTR_W-1:0]];

    isb_fill_stream u_stream (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .test_mode               (test_mode),
      .enable                  (streams_enabled),
      .job_pending             (job_pending),
      .job_close_before        (job.close_before),
      .job_close_before_half   (job.close_before_half),
      .job_close_before_leaves (job.close_before_leaves),
      .job_chunk               (job.chunk),
      .job_leaf                (job.leaf),
      .job_close_after         (job.close_after),
      .job_half                (job.half),
      .job_done                (stream_done[k]),
      .counts_ready            (counts_valid && !counts_taken[k]),
      .counts                  (slice_counts),
      .counts_used             (counts_used[k]),
      .queue_nonempty          (queue_count[k] != '0),
      .head_end                (head_end),
      .head_has_entry          (head_has_entry),
      .head_mask               (head_mask),
      .head_entry              (head_entry),
      .queue_pop               (pop),
      .credit_return           (credit_return),
      .send_valid              (send_valid),
      .send_data               (send_data)
    );

    isb_fill_channel #(
      .STAGES (int'(CHANNEL_STAGES[k]))
    ) u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .send_valid    (send_valid),
      .send_data     (send_data),
      .credit_return (credit_return),
      .slice_free    (slice_free[k]),
      .fill_valid    (fill_valid[k]),
      .fill_data     (fill_data[k]),
      .fill_credit   (fill_credit[k]),
      .bat_free      (bat_free[k])
    );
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

  assert property (@(posedge clk) disable iff (!checking) job_write |-> job_space);
  assert property (@(posedge clk) disable iff (!checking) job_write && job_chunk |-> counts_free);
  assert property (@(posedge clk) disable iff (!checking) sorted_done |-> !buffer_ready[done_buffer]);
`endif

endmodule
