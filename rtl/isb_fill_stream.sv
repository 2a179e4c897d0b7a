// Sequencer of one slice's fill stream. For each job it sends the close word
// of the previous batch if the job carries one, then the chunk's 16 cursor
// words, whose bases it hands out from its own running pointer, then the
// chunk's entries from its queue up to the end mark, and the batch's close
// word if the chunk ends the batch. Every word needs a credit of the slice's
// input FIFO; the word leaves through a register.
module isb_fill_stream
  import isb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 enable,

  // job at this stream's place in the job queue
  input  logic                 job_pending,
  input  logic                 job_close_before,
  input  logic                 job_close_before_half,
  input  logic [LEAF_W:0]      job_close_before_leaves,
  input  logic                 job_chunk,
  input  logic [LEAF_W-1:0]    job_leaf,
  input  logic                 job_close_after,
  input  logic                 job_half,
  output logic                 job_done,

  // this slice's tile counts of the chunk in the count slot
  input  logic                 counts_ready,
  input  logic [15:0][7:0]     counts,
  output logic                 counts_used,

  // entry queue head
  input  logic                 queue_nonempty,
  input  logic                 head_end,
  input  logic                 head_has_entry,
  input  logic [15:0]          head_mask,
  input  entry_t               head_entry,
  output logic                 queue_pop,

  // towards the slice
  input  logic                 credit_return,
  output logic                 send_valid,
  output logic [FILL_W-1:0]    send_data
);

  localparam int CREDIT_W = $clog2(FILL_DEPTH + 1);

  typedef enum logic [2:0] {
    PHASE_START,
    PHASE_BEFORE,
    PHASE_CURSOR,
    PHASE_ENTRY,
    PHASE_AFTER
  } phase_t;

  phase_t                      phase;
  phase_t                      phase_next;
  logic [3:0]                  tile;
  logic [9:0]                  run_words;
  logic [CREDIT_W-1:0]         credits;
  logic                        can_send;
  logic                        send;
  logic [FILL_W-1:0]           word;
  logic [7:0]                  tile_count;
  fill_close_t                 close_word;
  fill_cursor_t                cursor_word;
  fill_entry_t                 entry_word;

  assign can_send = enable && credits != '0;
  assign tile_count = counts[tile];

  // words
  always_comb begin
    close_word = '0;
    close_word.tag = FILL_CLOSE;
    if (phase == PHASE_BEFORE) begin
      close_word.half = job_close_before_half;
      close_word.leaves = job_close_before_leaves;
    end else begin
      close_word.half = job_half;
      close_word.leaves = {1'b0, job_leaf} + 1'b1;
    end

    cursor_word = '0;
    cursor_word.tag = FILL_CURSOR;
    cursor_word.tile = tile;
    cursor_word.leaf = job_leaf;
    cursor_word.base = {run_words[8:0], 1'b0};
    cursor_word.count = tile_count;

    entry_word.tag = FILL_ENTRY;
    entry_word.mask = head_mask;
    entry_word.entry = head_entry;
  end

  // phase control
  always_comb begin
    phase_next = phase;
    send = 1'b0;
    word = close_word;
    job_done = 1'b0;
    counts_used = 1'b0;
    queue_pop = 1'b0;
    unique case (phase)
      PHASE_START: begin
        if (job_pending) begin
          if (job_close_before) begin
            phase_next = PHASE_BEFORE;
          end else begin
            phase_next = PHASE_CURSOR;
          end
        end
      end
      PHASE_BEFORE: begin
        if (can_send) begin
          send = 1'b1;
          if (job_chunk) begin
            phase_next = PHASE_CURSOR;
          end else begin
            job_done = 1'b1;
            phase_next = PHASE_START;
          end
        end
      end
      PHASE_CURSOR: begin
        word = cursor_word;
        if (can_send && counts_ready) begin
          send = 1'b1;
          if (tile == 4'd15) begin
            counts_used = 1'b1;
            phase_next = PHASE_ENTRY;
          end
        end
      end
      PHASE_ENTRY: begin
        word = entry_word;
        if (queue_nonempty && (can_send || !head_has_entry)) begin
          queue_pop = 1'b1;
          send = head_has_entry;
          if (head_end && job_close_after) begin
            phase_next = PHASE_AFTER;
          end else if (head_end) begin
            job_done = 1'b1;
            phase_next = PHASE_START;
          end
        end
      end
      PHASE_AFTER: begin
        if (can_send) begin
          send = 1'b1;
          job_done = 1'b1;
          phase_next = PHASE_START;
        end
      end
      default: begin
        phase_next = PHASE_START;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_START;
      tile <= '0;
      run_words <= '0;
      credits <= CREDIT_W'(FILL_DEPTH);
    end else begin
      phase <= phase_next;
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
      if (phase == PHASE_CURSOR && send) begin
        tile <= tile + 1'b1;
        run_words <= run_words + 10'(tile_count[7:1]) + 10'(tile_count[0]);
      end
      if ((phase == PHASE_BEFORE || phase == PHASE_AFTER) && send) begin
        run_words <= '0;
      end
    end
  end

  // output register
  logic send_clk;

  isb_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send || !rst_n),
    .test_mode (test_mode),
    .gclk      (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      send_data <= '0;
    end else begin
      send_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

endmodule
