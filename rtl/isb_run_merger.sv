// Merges the sorted runs of each chunk into one sorted chunk. The run former
// fills the two run buffers in turn and hands each chunk over with its record
// count and the region of each run. Eight leaves load their run of the next
// chunk while the tree still drains the current one, and give each region
// back as soon as it has been read, so the former can refill a buffer while
// the older chunk in it is still being read. The root writes the chunk from
// address 0 into the scatter's sorted buffers, which are also used in turn.
module isb_run_merger
  import isb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,

  input  logic            run_we,
  input  logic            run_wbuf,
  input  logic [6:0]      run_waddr,
  input  record_t         run_wdata,

  input  logic            runs_done,
  input  logic [7:0]      runs_records,
  input  logic [7:0][2:0] runs_map,
  output logic            runs_taken,
  output logic [1:0][7:0] region_release,

  output logic            sorted_we,
  output logic            sorted_wbuf,
  output logic [6:0]      sorted_waddr,
  output logic [47:0]     sorted_wdata,
  output logic            sorted_done,
  input  logic            sorted_release
);

  localparam int MERGE_LEAVES = 8;

  // Chunk counters
  // Chunk numbers run modulo 8, and the run buffer of chunk c is c[0], which
  // is also the parity its entries carry through the tree. A chunk's count and
  // map are taken once every leaf has started it.
  logic [2:0]                   handed;
  logic [2:0]                   taken;
  logic [2:0]                   drained;
  logic [1:0][7:0]              records;
  logic [1:0][7:0][2:0]         maps;
  logic [MERGE_LEAVES-1:0][2:0] leaf_chunk;
  logic [MERGE_LEAVES-1:0]      leaf_active;
  logic [MERGE_LEAVES-1:0]      leaf_done;
  logic [MERGE_LEAVES-1:0][2:0] leaf_region;
  logic                         all_started;
  logic [1:0][7:0]              region_done;

  // A leaf may still be on the chunk before, so a leaf has started chunk
  // taken when it is active on it or one or two chunks past it.
  logic [MERGE_LEAVES-1:0][2:0] leaf_ahead;

  always_comb begin
    all_started = handed != taken;
    for (int i = 0; i < MERGE_LEAVES; i++) begin
      leaf_ahead[i] = leaf_chunk[i] - taken;
      all_started = all_started & ((leaf_ahead[i] == 3'd1) | (leaf_ahead[i] == 3'd2) | ((leaf_ahead[i] == 3'd0) & leaf_active[i]));
    end
    region_done = '0;
    for (int i = 0; i < MERGE_LEAVES; i++) begin
      if (leaf_done[i]) begin
        region_done[leaf_chunk[i][0]][leaf_region[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed <= '0;
      taken <= '0;
      records <= '0;
      maps <= '0;
      runs_taken <= 1'b0;
      region_release <= '0;
    end else begin
      if (runs_done) begin
        handed <= handed + 3'd1;
        records[handed[0]] <= runs_records;
        maps[handed[0]] <= runs_map;
      end
      if (all_started) begin
        taken <= taken + 3'd1;
      end
      runs_taken <= all_started;
      region_release <= region_done;
    end
  end

  // Run buffers
  logic [1:0]             read;
  logic [1:0][6:0]        read_addr;
  logic [1:0][63:0]       read_word;
  logic [1:0][47:0]       read_data;

  for (genvar b = 0; b < 2; b++) begin : buffer
    isb_rf_128x64 u_runs (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .write     (run_we & (run_wbuf == b[0])),
      .waddr     (run_waddr),
      .wdata     ({16'd0, run_wdata}),
      .read      (read[b]),
      .raddr     (read_addr[b]),
      .rdata     (read_word[b])
    );

    assign read_data[b] = read_word[b][47:0];
  end

  // Leaves
  logic [MERGE_LEAVES-1:0]            request;
  logic [MERGE_LEAVES-1:0][1:0]       request_level;
  logic [MERGE_LEAVES-1:0]            request_buffer;
  logic [MERGE_LEAVES-1:0][6:0]       request_addr;
  logic [MERGE_LEAVES-1:0]            grant;
  logic [MERGE_LEAVES-1:0]            head_valid;
  logic [MERGE_LEAVES-1:0][15:0]      head_key;
  logic [MERGE_LEAVES-1:0][47:0]      head_data;
  logic [MERGE_LEAVES-1:0]            head_end;
  logic [MERGE_LEAVES-1:0]            head_parity;
  logic [MERGE_LEAVES-1:0]            pop;

  for (genvar i = 0; i < MERGE_LEAVES; i++) begin : leaf
    isb_run_leaf #(
      .INDEX (i)
    ) u_leaf (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .handed         (handed),
      .drained        (drained),
      .records        (records),
      .maps           (maps),
      .chunk_number   (leaf_chunk[i]),
      .active         (leaf_active[i]),
      .region_done    (leaf_done[i]),
      .region         (leaf_region[i]),
      .request        (request[i]),
      .request_level  (request_level[i]),
      .request_buffer (request_buffer[i]),
      .request_addr   (request_addr[i]),
      .grant          (grant[i]),
      .read_data      (read_data),
      .head_valid     (head_valid[i]),
      .head_key       (head_key[i]),
      .head_data      (head_data[i]),
      .head_end       (head_end[i]),
      .head_parity    (head_parity[i]),
      .pop            (pop[i])
    );
  end

  // Read arbitration
  // Per buffer, the leaf with the fewest entries and reads in flight wins,
  // ties to the lower leaf. A leaf drained at full rate then keeps its port,
  // and on a cold start every leaf gets its first record early.
  logic [1:0][MERGE_LEAVES-1:0] buffer_request;
  logic [1:0][MERGE_LEAVES-1:0] buffer_grant;
  logic [1:0][3:0][MERGE_LEAVES-1:0] at_level;
  logic [1:0][MERGE_LEAVES-1:0] urgent;
  logic [1:0][6:0]              grant_addr;
  logic [1:0][2:0]              grant_index;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < MERGE_LEAVES; i++) begin
        buffer_request[b][i] = request[i] & (request_buffer[i] == b[0]);
      end
      for (int level = 0; level < 4; level++) begin
        for (int i = 0; i < MERGE_LEAVES; i++) begin
          at_level[b][level][i] = buffer_request[b][i] & (request_level[i] == 2'(level));
        end
      end
      if (at_level[b][0] != '0) begin
        urgent[b] = at_level[b][0];
      end else if (at_level[b][1] != '0) begin
        urgent[b] = at_level[b][1];
      end else if (at_level[b][2] != '0) begin
        urgent[b] = at_level[b][2];
      end else begin
        urgent[b] = at_level[b][3];
      end
      grant_index[b] = '0;
      for (int i = MERGE_LEAVES - 1; i >= 0; i--) begin
        if (urgent[b][i]) begin
          grant_index[b] = 3'(i);
        end
      end
      buffer_grant[b] = '0;
      if (buffer_request[b] != '0) begin
        buffer_grant[b][grant_index[b]] = 1'b1;
      end
      grant_addr[b] = request_addr[grant_index[b]];
    end
  end

  assign grant = buffer_grant[0] | buffer_grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= '0;
      read_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read[b] <= buffer_request[b] != '0;
        if (buffer_request[b] != '0) begin
          read_addr[b] <= grant_addr[b];
        end
      end
    end
  end

  // Merge tree
  logic        out_valid;
  logic        out_ready;
  logic [47:0] out_data;
  logic        out_end;

  isb_merge_tree #(
    .LEAVES  (MERGE_LEAVES),
    .DATA_W  (48),
    .CHUNKED (1'b1)
  ) u_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .head_valid   (head_valid),
    .head_arrived (head_valid),
    .head_key     (head_key),
    .head_data    (head_data),
    .head_end     (head_end),
    .head_parity  (head_parity),
    .pop          (pop),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_key      (),
    .out_leaf     (),
    .out_end      (out_end),
    .out_parity   (),
    .empty        ()
  );

  // Sorted buffer write
  // A sorted buffer is claimed with the first entry of a chunk and given back
  // by the scatter once it has read it out.
  logic       claimed;
  logic [1:0] free_count;
  logic       take;
  logic       write_entry;
  logic       chunk_done;
  logic       out_buffer;
  logic [6:0] out_addr;

  assign out_ready = claimed | (free_count != 2'd0);
  assign take = out_valid & out_ready;
  assign write_entry = take & !out_end;
  assign chunk_done = take & out_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_we <= 1'b0;
      sorted_wbuf <= 1'b0;
      sorted_waddr <= '0;
      sorted_wdata <= '0;
      sorted_done <= 1'b0;
    end else begin
      sorted_we <= write_entry;
      sorted_done <= chunk_done;
      if (write_entry) begin
        sorted_wbuf <= out_buffer;
        sorted_waddr <= out_addr;
        sorted_wdata <= out_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 1'b0;
      free_count <= 2'd2;
      out_buffer <= 1'b0;
      out_addr <= '0;
      drained <= '0;
    end else begin
      free_count <= free_count + 2'(sorted_release) - 2'(write_entry & !claimed);
      if (write_entry) begin
        claimed <= 1'b1;
        out_addr <= out_addr + 7'd1;
      end
      if (chunk_done) begin
        claimed <= 1'b0;
        out_buffer <= !out_buffer;
        out_addr <= '0;
        drained <= drained + 3'd1;
      end
    end
  end

endmodule
