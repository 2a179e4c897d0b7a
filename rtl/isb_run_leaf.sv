// One leaf of the run merger: loads run INDEX of each chunk from its region of
// the chunk's run buffer, then an end marker, into a four-entry FIFO that
// counts reads in flight. Entries carry the chunk parity (the buffer number).
// A chunk is started once it has been handed over and the chunk two before it
// has left the root, so the tree never holds more than two chunks. The region
// is given back once its last read has been issued.
module isb_run_leaf
  import isb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [2:0]           handed,
  input  logic [2:0]           drained,
  input  logic [1:0][7:0]      records,
  input  logic [1:0][7:0][2:0] maps,
  output logic [2:0]           chunk_number,
  output logic                 active,
  output logic                 region_done,
  output logic [2:0]           region,

  output logic                 request,
  output logic [1:0]           request_level,
  output logic                 request_buffer,
  output logic [6:0]           request_addr,
  input  logic                 grant,
  input  logic [1:0][47:0]     read_data,

  output logic                 head_valid,
  output logic [15:0]          head_key,
  output record_t              head_data,
  output logic                 head_end,
  output logic                 head_parity,
  input  logic                 pop
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [8:0] RUN_START = 9'(INDEX * RUN_LENGTH);

  // Run loading
  logic [4:0] length;
  logic [4:0] issued;
  logic [2:0] fill_count;
  logic [1:0] flight_valid;
  logic [1:0] flight_marker;
  logic [1:0] flight_parity;
  logic       credit;
  logic       start;
  logic       marker;
  logic       issue;
  logic [7:0] chunk_records;
  logic [8:0] beyond_start;
  logic [4:0] run_length;
  logic [2:0] level;

  assign level = fill_count + 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign credit = level < 3'(FIFO_DEPTH);
  assign request_level = level[1:0];
  assign region_done = marker & (length != 5'd0);
  assign start = !active & (handed != chunk_number) & ((chunk_number - drained) < 3'd2);
  assign request = active & (issued != length) & credit;
  assign marker = active & (issued == length) & credit;
  assign issue = request & grant;

  assign request_buffer = chunk_number[0];
  assign request_addr = {region, issued[3:0]};

  assign chunk_records = records[chunk_number[0]];
  assign beyond_start = {1'b0, chunk_records} - RUN_START;

  always_comb begin
    if ({1'b0, chunk_records} <= RUN_START) begin
      run_length = '0;
    end else if (beyond_start >= 9'(RUN_LENGTH)) begin
      run_length = 5'(RUN_LENGTH);
    end else begin
      run_length = beyond_start[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      length <= '0;
      issued <= '0;
      region <= '0;
      chunk_number <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        length <= run_length;
        issued <= '0;
        region <= maps[chunk_number[0]][INDEX];
      end
      if (issue) begin
        issued <= issued + 5'd1;
      end
      if (marker) begin
        active <= 1'b0;
        chunk_number <= chunk_number + 3'd1;
      end
    end
  end

  // Reads in flight
  // Stage 0 holds the read request toward the buffer, stage 1 the cycle in
  // which the buffer drives its read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_marker <= '0;
      flight_parity <= '0;
    end else begin
      flight_valid <= {flight_valid[0], issue | marker};
      flight_marker <= {flight_marker[0], marker};
      flight_parity <= {flight_parity[0], chunk_number[0]};
    end
  end

  // FIFO
  typedef struct packed {
    logic    end_mark;
    logic    parity;
    record_t record;
  } leaf_entry_t;

  leaf_entry_t [FIFO_DEPTH-1:0] entry;
  leaf_entry_t                  arriving;
  logic                    push;
  logic [2:0]              write_pos;

  assign push = flight_valid[1];
  assign arriving.end_mark = flight_marker[1];
  assign arriving.parity = flight_parity[1];
  assign arriving.record = record_t'(read_data[flight_parity[1]]);
  assign write_pos = fill_count - 3'(pop);

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : slot
    logic        load;
    logic        gclk;
    leaf_entry_t next;
    leaf_entry_t stored;

    assign load = (push & (write_pos == 3'(k))) | (pop & (3'(k + 1) < fill_count));

    if (k == FIFO_DEPTH - 1) begin : back
      assign next = arriving;
    end else begin : inner
      assign next = (push & (write_pos == 3'(k))) ? arriving : entry[k + 1];
    end

    isb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | !rst_n),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= next;
      end
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = fill_count != 3'd0;
  assign head_key = entry[0].record.key;
  assign head_data = entry[0].record;
  assign head_end = entry[0].end_mark;
  assign head_parity = entry[0].parity;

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

  no_overflow: assert property (@(posedge clk) disable iff (!checking)
    push |-> (fill_count < 3'(FIFO_DEPTH)) | pop);

  pop_shown: assert property (@(posedge clk) disable iff (!checking)
    pop |-> head_valid);
`endif

endmodule
