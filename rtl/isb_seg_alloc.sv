// Segment allocator: sorts the chunk descriptors into batches and hands each
// batch's work to the scatter unit as jobs. The word-aligned size of the head
// descriptor in every slice is summed in two register stages while the
// descriptor waits at the ingress, so the batch decision and the job write take
// one cycle once the scatter has room. Half ownership is tracked here: a half is
// busy from the job that closes it until every slice has toggled its bat_free.
module isb_seg_alloc
  import isb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // chunk descriptors
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic                 desc_empty,
  input  logic                 desc_last,
  input  logic [7:0]           desc_records,
  input  logic [63:0][7:0]     desc_counts,

  // jobs to the scatter unit
  input  logic                 job_space,
  input  logic                 counts_free,
  output logic                 job_write,
  output logic                 job_close_before,
  output logic                 job_close_before_half,
  output logic [LEAF_W:0]      job_close_before_leaves,
  output logic                 job_chunk,
  output logic [LEAF_W-1:0]    job_leaf,
  output logic [7:0]           job_records,
  output logic                 job_close_after,
  output logic                 job_half,
  output logic [63:0][7:0]     job_counts,

  // free events, bat_free of every slice after the channel
  input  logic [3:0][1:0]      slice_free,

  // status
  output logic                 stat_chunk,
  output logic                 stat_batch,
  output logic [1:0]           status_half_busy
);

  localparam int WORDS_W = 11;
  localparam int GROUP_W = 9;

  logic accept;

  // group sums, four local tiles of one row each
  logic                              sum1_valid;
  logic                              sum1_clk;
  logic [3:0][3:0][GROUP_W-1:0]      group_words;
  logic [3:0][3:0][GROUP_W-1:0]      group_words_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 4; g++) begin
        group_words_next[s][g] = '0;
        // tile index ty*8+tx with tx = {x, s[0]} and ty = {g, s[1]}
        for (int x = 0; x < 4; x++) begin
          group_words_next[s][g] = group_words_next[s][g]
                                 + GROUP_W'(desc_counts[{2'(g), 1'(s >> 1), 2'(x), 1'(s)}][7:1])
                                 + GROUP_W'(desc_counts[{2'(g), 1'(s >> 1), 2'(x), 1'(s)}][0]);
        end
      end
    end
  end

  isb_clock_gate u_sum1_gate (
    .clk       (clk),
    .enable    (desc_valid || !rst_n),
    .test_mode (test_mode),
    .gclk      (sum1_clk)
  );

  always_ff @(posedge sum1_clk) begin
    if (!rst_n) begin
      group_words <= '0;
    end else begin
      group_words <= group_words_next;
    end
  end

  // A stage result belongs to the head descriptor only if no accept came
  // since it was taken, because the ingress then shows the next descriptor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum1_valid <= 1'b0;
    end else begin
      sum1_valid <= desc_valid && !accept;
    end
  end

  // slice sums and overflow test against the open batch
  logic                      sum2_valid;
  logic [3:0][WORDS_W-1:0]   chunk_words;
  logic [3:0][WORDS_W:0]     total_words;
  logic [3:0]                overflow_slice;
  logic [3:0][WORDS_W-1:0]   batch_words;
  logic [3:0][WORDS_W-1:0]   chunk_words_next;
  logic [3:0][WORDS_W:0]     total_words_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      chunk_words_next[s] = WORDS_W'(group_words[s][0]) + WORDS_W'(group_words[s][1])
                          + WORDS_W'(group_words[s][2]) + WORDS_W'(group_words[s][3]);
      total_words_next[s] = (WORDS_W + 1)'(batch_words[s]) + (WORDS_W + 1)'(chunk_words_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum2_valid <= 1'b0;
      chunk_words <= '0;
      total_words <= '0;
      overflow_slice <= '0;
    end else begin
      sum2_valid <= sum1_valid && !accept;
      if (sum1_valid) begin
        chunk_words <= chunk_words_next;
        total_words <= total_words_next;
        for (int s = 0; s < 4; s++) begin
          overflow_slice[s] <= total_words_next[s] > (WORDS_W + 1)'(HALF_ENTRIES / 2);
        end
      end
    end
  end

  // batch decision
  logic [LEAF_W:0]   open_leaves;
  logic              open_half;
  logic              batch_open;
  logic              overflow;
  logic              fresh;
  logic              chunk_half;
  logic [LEAF_W-1:0] leaf;
  logic [LEAF_W:0]   leaves_after;
  logic              close_after;
  logic              closes_empty;
  logic              closes_alone;
  logic              chunk_ok;
  logic              empty_ok;
  logic [1:0]        busy;
  logic [1:0]        mark_busy;

  assign batch_open = open_leaves != '0;
  assign overflow = batch_open && (overflow_slice != '0);
  assign fresh = !batch_open || overflow;
  assign chunk_half = open_half ^ overflow;
  assign leaf = fresh ? '0 : open_leaves[LEAF_W-1:0];
  assign leaves_after = {1'b0, leaf} + 1'b1;
  assign close_after = desc_last || leaves_after == (LEAF_W + 1)'(LEAVES);
  assign closes_empty = desc_last && batch_open;

  assign chunk_ok = job_space && counts_free && !(fresh && busy[chunk_half]);
  assign empty_ok = job_space || !closes_empty;
  assign desc_ready = sum2_valid && (desc_empty ? empty_ok : chunk_ok);
  assign accept = desc_valid && desc_ready;

  // A chunk that overflows the open batch but can't go yet closes that batch
  // on its own, so the batch drains while the chunk waits for its half.
  assign closes_alone = desc_valid && sum2_valid && !desc_empty && overflow && !chunk_ok && job_space;

  // job to the scatter unit
  assign job_write = (accept && (!desc_empty || closes_empty)) || closes_alone;
  assign job_close_before = desc_empty || overflow;
  assign job_close_before_half = open_half;
  assign job_close_before_leaves = open_leaves;
  assign job_chunk = !desc_empty && !closes_alone;
  assign job_leaf = leaf;
  assign job_records = desc_records;
  assign job_close_after = job_chunk && close_after;
  assign job_half = chunk_half;
  assign job_counts = desc_counts;

  always_comb begin
    mark_busy = '0;
    if (job_write && job_close_before) begin
      mark_busy[open_half] = 1'b1;
    end
    if (job_write && job_close_after) begin
      mark_busy[chunk_half] = 1'b1;
    end
  end

  // open batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_leaves <= '0;
      open_half <= 1'b0;
      batch_words <= '0;
    end else if (accept && !desc_empty) begin
      open_leaves <= close_after ? '0 : leaves_after;
      open_half <= chunk_half ^ close_after;
      for (int s = 0; s < 4; s++) begin
        batch_words[s] <= fresh ? chunk_words[s] : total_words[s][WORDS_W-1:0];
      end
    end else if ((accept && closes_empty) || closes_alone) begin
      open_leaves <= '0;
      open_half <= !open_half;
    end
  end

  // half ownership
  logic [3:0][1:0] free_seen;
  logic [3:0][1:0] freed;
  logic [1:0]      all_freed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      all_freed[h] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        all_freed[h] = all_freed[h] && freed[k][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= '0;
      freed <= '0;
      busy <= '0;
    end else begin
      free_seen <= slice_free;
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 4; k++) begin
          if (mark_busy[h]) begin
            freed[k][h] <= 1'b0;
          end else if (slice_free[k][h] != free_seen[k][h]) begin
            freed[k][h] <= 1'b1;
          end
        end
        if (mark_busy[h]) begin
          busy[h] <= 1'b1;
        end else if (all_freed[h]) begin
          busy[h] <= 1'b0;
        end
      end
    end
  end

  assign status_half_busy = busy;

  // event pulses; a chunk that overflows and ends the frame closes two
  // batches, so the second pulse follows a cycle later
  logic batch_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_chunk <= 1'b0;
      stat_batch <= 1'b0;
      batch_pending <= 1'b0;
    end else begin
      stat_chunk <= accept && !desc_empty;
      stat_batch <= (job_write && (job_close_before || job_close_after)) || batch_pending;
      batch_pending <= job_write && job_close_before && job_close_after;
    end
  end

endmodule
