// One slice: the fill side writes the run banks and cursor tables of one
// half while the drain side merges the other half tile by tile through a
// LEAVES-leaf tree to the raster port.
module isb_slice
  import isb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic        fill_valid,
  input  logic [49:0] fill_data,
  output logic        fill_credit,
  output logic [1:0]  bat_free,

  output logic        ras_valid,
  output logic [31:0] ras_entry,
  output logic [3:0]  ras_tile,
  output logic        ras_last,
  input  logic        ras_ready
);

  // Reset
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign scan_out = '0;

  // Fill side
  logic [3:0]       wr_valid;
  logic [3:0][7:0]  wr_addr;
  logic [3:0][63:0] wr_data;
  logic [3:0]       wr_ready;
  logic             cur_we;
  logic             cur_half;
  logic [7:0]       cur_addr;
  logic [33:0]      cur_wdata;
  logic             hand_valid;
  logic             hand_half;
  logic [LEAF_W:0]  hand_leaves;
  logic [15:0]      hand_mask;

  isb_fill u_fill (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .cur_we      (cur_we),
    .cur_half    (cur_half),
    .cur_addr    (cur_addr),
    .cur_wdata   (cur_wdata),
    .hand_valid  (hand_valid),
    .hand_half   (hand_half),
    .hand_leaves (hand_leaves),
    .hand_mask   (hand_mask)
  );

  // Tile sequencer
  logic                  read_valid;
  logic                  read_half;
  logic [7:0]            read_addr;
  logic [1:0][33:0]      table_rdata;
  logic [LEAVES-1:0]     cursor_load;
  cursor_t               cursor_data;
  logic [LEAVES-1:0]     advance;
  logic                  drain_half;
  logic                  root_pop;
  logic                  tree_settled;
  logic                  shown_asking;
  logic                  root_open;
  logic [3:0]            root_tile;
  logic                  root_last;
  logic                  root_half_end;
  logic                  half_done;
  logic                  half_done_half;

  isb_tile_seq u_tile_seq (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .hand_valid     (hand_valid),
    .hand_half      (hand_half),
    .hand_leaves    (hand_leaves),
    .hand_mask      (hand_mask),
    .read_valid     (read_valid),
    .read_half      (read_half),
    .read_addr      (read_addr),
    .table_rdata    (table_rdata),
    .cursor_load    (cursor_load),
    .cursor_data    (cursor_data),
    .advance        (advance),
    .drain_half     (drain_half),
    .root_pop       (root_pop),
    .tree_settled   (tree_settled),
    .shown_asking   (shown_asking),
    .root_open      (root_open),
    .root_tile      (root_tile),
    .root_last      (root_last),
    .root_half_end  (root_half_end),
    .half_done      (half_done),
    .half_done_half (half_done_half),
    .bat_free       (bat_free)
  );

  // Cursor tables
  // The fill side writes only the fill half's table and the drain side reads
  // only the drain half's, so a write simply takes its table's port.
  logic [1:0] table_write;
  logic [1:0] table_read;
  logic [1:0][7:0] table_addr;

  for (genvar k = 0; k < 2; k++) begin : cursor_port
    assign table_write[k] = cur_we & (cur_half == k[0]);
    assign table_read[k] = read_valid & (read_half == k[0]);
    assign table_addr[k] = table_write[k] ? cur_addr : read_addr;
  end

  isb_sram_256x34 u_cursor0 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (table_write[0] | table_read[0]),
    .write     (table_write[0]),
    .addr      (table_addr[0]),
    .wdata     (cur_wdata),
    .rdata     (table_rdata[0])
  );

  isb_sram_256x34 u_cursor1 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (table_write[1] | table_read[1]),
    .write     (table_write[1]),
    .addr      (table_addr[1]),
    .wdata     (cur_wdata),
    .rdata     (table_rdata[1])
  );

  // Leaves
  logic [LEAVES-1:0]       req_valid;
  logic [LEAVES-1:0]       req_first;
  logic [LEAVES-1:0]       req_hidden;
  logic [LEAVES-1:0][1:0]  req_bank;
  logic [LEAVES-1:0][7:0]  req_addr;
  logic [LEAVES-1:0]       grant;
  logic [LEAVES-1:0]       word_valid;
  logic [LEAVES-1:0][63:0] word_data;
  logic [LEAVES-1:0]       head_valid;
  logic [LEAVES-1:0]       head_arrived;
  logic [LEAVES-1:0][15:0] head_key;
  logic [LEAVES-1:0][31:0] head_data;
  logic [LEAVES-1:0]       pop;

  for (genvar i = 0; i < LEAVES; i++) begin : leaf
    isb_leaf u_leaf (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .cursor_load  (cursor_load[i]),
      .cursor_data  (cursor_data),
      .advance      (advance[i]),
      .half         (drain_half),
      .req_valid    (req_valid[i]),
      .req_first    (req_first[i]),
      .req_hidden   (req_hidden[i]),
      .req_bank     (req_bank[i]),
      .req_addr     (req_addr[i]),
      .req_grant    (grant[i]),
      .word_valid   (word_valid[i]),
      .word_data    (word_data[i]),
      .head_valid   (head_valid[i]),
      .head_arrived (head_arrived[i]),
      .head_key     (head_key[i]),
      .head_data    (head_data[i]),
      .pop          (pop[i])
    );
  end

  // a leaf of the current tile waits for a grant
  assign shown_asking = |(req_valid & ~req_hidden);

  // Run banks
  logic [3:0]             bank_req;
  logic [3:0]             bank_write;
  logic [3:0][7:0]        bank_addr;
  logic [3:0][63:0]       bank_wdata;
  logic [3:0][63:0]       bank_rdata;
  logic [3:0]             bank_read_valid;
  logic [3:0][LEAF_W-1:0] bank_read_leaf;

  isb_bank_arbiter u_arbiter (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .req_valid  (req_valid),
    .req_first  (req_first),
    .req_hidden (req_hidden),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .grant      (grant),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready),
    .bank_req   (bank_req),
    .bank_write (bank_write),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .read_valid (bank_read_valid),
    .read_leaf  (bank_read_leaf)
  );

  isb_sram_256x64 u_bank0 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .write     (bank_write[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  isb_sram_256x64 u_bank1 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .write     (bank_write[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  isb_sram_256x64 u_bank2 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (bank_req[2]),
    .write     (bank_write[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wdata[2]),
    .rdata     (bank_rdata[2])
  );

  isb_sram_256x64 u_bank3 (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .req       (bank_req[3]),
    .write     (bank_write[3]),
    .addr      (bank_addr[3]),
    .wdata     (bank_wdata[3]),
    .rdata     (bank_rdata[3])
  );

  isb_return_xbar u_return (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read_valid (bank_read_valid),
    .read_leaf  (bank_read_leaf),
    .bank_rdata (bank_rdata),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  // Merge tree
  logic              tree_valid;
  logic              tree_ready;
  logic [31:0]       tree_data;
  logic              tree_end;
  logic              tree_parity;
  logic              tree_empty;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]       tree_key;
  logic [LEAF_W-1:0] tree_leaf;
  // verilator lint_on UNUSEDSIGNAL
  logic              raster_ready;

  isb_merge_tree #(
    .LEAVES  (LEAVES),
    .DATA_W  (32),
    .CHUNKED (1'b0)
  ) u_tree (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .head_valid   (head_valid),
    .head_arrived (head_arrived),
    .head_key     (head_key),
    .head_data    (head_data),
    .head_end     ('0),
    .head_parity  ('0),
    .pop          (pop),
    .out_valid    (tree_valid),
    .out_ready    (tree_ready),
    .out_data     (tree_data),
    .out_key      (tree_key),
    .out_leaf     (tree_leaf),
    .out_end      (tree_end),
    .out_parity   (tree_parity),
    .empty        (tree_empty),
    .settled      (tree_settled)
  );

  assign tree_ready = raster_ready & root_open;
  assign root_pop = tree_valid & tree_ready;

  // Raster port
  isb_raster_out u_raster (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .in_valid       (tree_valid & root_open),
    .in_ready       (raster_ready),
    .in_entry       (tree_data),
    .in_tile        (root_tile),
    .in_last        (root_last),
    .in_half_end    (root_half_end),
    .in_half        (drain_half),
    .ras_valid      (ras_valid),
    .ras_entry      (ras_entry),
    .ras_tile       (ras_tile),
    .ras_last       (ras_last),
    .ras_ready      (ras_ready),
    .half_done      (half_done),
    .half_done_half (half_done_half)
  );

  // checks
  // They start after a reset of four edges or more and stop in test mode
  // until the next one. A gate-level run starts its registers random, and a
  // scan shift leaves them as arbitrary. Either can give a reset that comes
  // through registers a low level for up to three edges before it has acted.
`ifndef SYNTHESIS
  logic       reset_seen = 1'b0;
  logic [1:0] reset_edges = '0;
  logic       checking;

  always @(posedge clk_core) begin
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

  no_chunk_marks: assert property (@(posedge clk_core) disable iff (!checking)
    tree_valid |-> !tree_end && !tree_parity);

  tree_empty_at_half_end: assert property (@(posedge clk_core) disable iff (!checking)
    root_pop && root_half_end |=> tree_empty);

  for (genvar k = 0; k < 2; k++) begin : cursor_check
    no_table_collision: assert property (@(posedge clk_core) disable iff (!checking)
      !(table_write[k] && table_read[k]));
  end
`endif

endmodule
