// Top of the binner: record port, chunk sorter, allocator and scatter on
// clk_core, the APB registers on pclk, and four slices that each drive one
// raster port.
module isb_top
  import isb_pkg::*;
(
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        presetn,

  input  logic        rec_valid,
  input  logic [47:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready,

  output logic        ras0_valid,
  output logic [31:0] ras0_entry,
  output logic [3:0]  ras0_tile,
  output logic        ras0_last,
  input  logic        ras0_ready,

  output logic        ras1_valid,
  output logic [31:0] ras1_entry,
  output logic [3:0]  ras1_tile,
  output logic        ras1_last,
  input  logic        ras1_ready,

  output logic        ras2_valid,
  output logic [31:0] ras2_entry,
  output logic [3:0]  ras2_tile,
  output logic        ras2_last,
  input  logic        ras2_ready,

  output logic        ras3_valid,
  output logic [31:0] ras3_entry,
  output logic [3:0]  ras3_tile,
  output logic        ras3_last,
  input  logic        ras3_ready,

  input  logic        psel,
  // The APB block starts on psel and always inserts wait states, so it
  // never needs penable.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains (bits 3:0) are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // resets
  logic rst_core_sync_n;
  logic rst_apb_sync_n;
  logic slice_rst_n;

  isb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  isb_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_pin_n  (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      slice_rst_n <= 1'b0;
    end else begin
      slice_rst_n <= 1'b1;
    end
  end

  // ingress
  logic       sort_valid;
  logic       sort_ready;
  record_t    sort_record;
  logic       sort_has_record;
  logic       sort_end;

  logic             desc_valid;
  logic             desc_ready;
  logic             desc_empty;
  logic             desc_last;
  logic [7:0]       desc_records;
  logic [63:0][7:0] desc_counts;

  logic stat_record;
  logic stat_drop;
  logic stat_chunk;
  logic stat_batch;
  logic status_chunk_open;
  logic [1:0] status_half_busy;

  isb_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_last          (rec_last),
    .rec_ready         (rec_ready),
    .sort_valid        (sort_valid),
    .sort_ready        (sort_ready),
    .sort_record       (sort_record),
    .sort_has_record   (sort_has_record),
    .sort_end          (sort_end),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_empty        (desc_empty),
    .desc_last         (desc_last),
    .desc_records      (desc_records),
    .desc_counts       (desc_counts),
    .stat_record       (stat_record),
    .stat_drop         (stat_drop),
    .status_chunk_open (status_chunk_open)
  );

  // chunk sorter
  logic            run_we;
  logic            run_wbuf;
  logic [6:0]      run_waddr;
  record_t         run_wdata;
  logic            runs_done;
  logic [7:0]      runs_records;
  logic [7:0][2:0] runs_map;
  logic            runs_taken;
  logic [1:0][7:0] region_release;

  logic        sorted_we;
  logic        sorted_wbuf;
  logic [6:0]  sorted_waddr;
  logic [47:0] sorted_wdata;
  logic        sorted_done;
  logic        sorted_release;

  isb_run_former u_former (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_mode      (test_mode),
    .in_valid       (sort_valid),
    .in_ready       (sort_ready),
    .in_record      (sort_record),
    .in_has_record  (sort_has_record),
    .in_end         (sort_end),
    .run_we         (run_we),
    .run_wbuf       (run_wbuf),
    .run_waddr      (run_waddr),
    .run_wdata      (run_wdata),
    .runs_done      (runs_done),
    .runs_records   (runs_records),
    .runs_map       (runs_map),
    .runs_taken     (runs_taken),
    .region_release (region_release)
  );

  isb_run_merger u_merger (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .run_we         (run_we),
    .run_wbuf       (run_wbuf),
    .run_waddr      (run_waddr),
    .run_wdata      (run_wdata),
    .runs_done      (runs_done),
    .runs_records   (runs_records),
    .runs_map       (runs_map),
    .runs_taken     (runs_taken),
    .region_release (region_release),
    .sorted_we      (sorted_we),
    .sorted_wbuf    (sorted_wbuf),
    .sorted_waddr   (sorted_waddr),
    .sorted_wdata   (sorted_wdata),
    .sorted_done    (sorted_done),
    .sorted_release (sorted_release)
  );

  // allocator and scatter
  logic                job_space;
  logic                counts_free;
  logic                job_write;
  logic                job_close_before;
  logic                job_close_before_half;
  logic [LEAF_W:0]     job_close_before_leaves;
  logic                job_chunk;
  logic [LEAF_W-1:0]   job_leaf;
  logic [7:0]          job_records;
  logic                job_close_after;
  logic                job_half;
  logic [63:0][7:0]    job_counts;
  logic [3:0][1:0]     slice_free;

  logic [3:0]             fill_valid;
  logic [3:0][FILL_W-1:0] fill_data;
  logic [3:0]             fill_credit;
  logic [3:0][1:0]        bat_free;

  isb_seg_alloc u_alloc (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .test_mode               (test_mode),
    .desc_valid              (desc_valid),
    .desc_ready              (desc_ready),
    .desc_empty              (desc_empty),
    .desc_last               (desc_last),
    .desc_records            (desc_records),
    .desc_counts             (desc_counts),
    .job_space               (job_space),
    .counts_free             (counts_free),
    .job_write               (job_write),
    .job_close_before        (job_close_before),
    .job_close_before_half   (job_close_before_half),
    .job_close_before_leaves (job_close_before_leaves),
    .job_chunk               (job_chunk),
    .job_leaf                (job_leaf),
    .job_records             (job_records),
    .job_close_after         (job_close_after),
    .job_half                (job_half),
    .job_counts              (job_counts),
    .slice_free              (slice_free),
    .stat_chunk              (stat_chunk),
    .stat_batch              (stat_batch),
    .status_half_busy        (status_half_busy)
  );

  isb_scatter u_scatter (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .sorted_we               (sorted_we),
    .sorted_wbuf             (sorted_wbuf),
    .sorted_waddr            (sorted_waddr),
    .sorted_wdata            (sorted_wdata),
    .sorted_done             (sorted_done),
    .sorted_release          (sorted_release),
    .job_space               (job_space),
    .counts_free             (counts_free),
    .job_write               (job_write),
    .job_close_before        (job_close_before),
    .job_close_before_half   (job_close_before_half),
    .job_close_before_leaves (job_close_before_leaves),
    .job_chunk               (job_chunk),
    .job_leaf                (job_leaf),
    .job_records             (job_records),
    .job_close_after         (job_close_after),
    .job_half                (job_half),
    .job_counts              (job_counts),
    .slice_free              (slice_free),
    .fill_valid              (fill_valid),
    .fill_data               (fill_data),
    .fill_credit             (fill_credit),
    .bat_free                (bat_free)
  );

  // slices
  logic [15:0]      slice_scan_in;
  logic [15:0]      slice_scan_out;
  logic [3:0]       slice_ras_valid;
  logic [3:0][31:0] slice_ras_entry;
  logic [3:0][3:0]  slice_ras_tile;
  logic [3:0]       slice_ras_last;
  logic [3:0]       slice_ras_ready;

  isb_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[3:0]),
    .scan_out    (slice_scan_out[3:0]),
    .fill_valid  (fill_valid[0]),
    .fill_data   (fill_data[0]),
    .fill_credit (fill_credit[0]),
    .bat_free    (bat_free[0]),
    .ras_valid   (slice_ras_valid[0]),
    .ras_entry   (slice_ras_entry[0]),
    .ras_tile    (slice_ras_tile[0]),
    .ras_last    (slice_ras_last[0]),
    .ras_ready   (slice_ras_ready[0])
  );

  isb_slice u_slice1 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[7:4]),
    .scan_out    (slice_scan_out[7:4]),
    .fill_valid  (fill_valid[1]),
    .fill_data   (fill_data[1]),
    .fill_credit (fill_credit[1]),
    .bat_free    (bat_free[1]),
    .ras_valid   (slice_ras_valid[1]),
    .ras_entry   (slice_ras_entry[1]),
    .ras_tile    (slice_ras_tile[1]),
    .ras_last    (slice_ras_last[1]),
    .ras_ready   (slice_ras_ready[1])
  );

  isb_slice u_slice2 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[11:8]),
    .scan_out    (slice_scan_out[11:8]),
    .fill_valid  (fill_valid[2]),
    .fill_data   (fill_data[2]),
    .fill_credit (fill_credit[2]),
    .bat_free    (bat_free[2]),
    .ras_valid   (slice_ras_valid[2]),
    .ras_entry   (slice_ras_entry[2]),
    .ras_tile    (slice_ras_tile[2]),
    .ras_last    (slice_ras_last[2]),
    .ras_ready   (slice_ras_ready[2])
  );

  isb_slice u_slice3 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[15:12]),
    .scan_out    (slice_scan_out[15:12]),
    .fill_valid  (fill_valid[3]),
    .fill_data   (fill_data[3]),
    .fill_credit (fill_credit[3]),
    .bat_free    (bat_free[3]),
    .ras_valid   (slice_ras_valid[3]),
    .ras_entry   (slice_ras_entry[3]),
    .ras_tile    (slice_ras_tile[3]),
    .ras_last    (slice_ras_last[3]),
    .ras_ready   (slice_ras_ready[3])
  );

  assign scan_out[3:0] = '0;

  // slice scan pins
  isb_scan_stage u_scan_stage (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .pin_in    (scan_in[19:4]),
    .slice_in  (slice_scan_in),
    .slice_out (slice_scan_out),
    .pin_out   (scan_out[19:4])
  );

  // raster ports
  // The slices see the reset two cycles late, so valid is gated here to
  // close the ports at the edge where the top's registers enter reset.
  logic [3:0] ras_valid;
  logic [3:0] ras_ready;
  logic [3:0] ras_transfer;
  logic [3:0] ras_stall;

  assign ras_valid = slice_ras_valid & {4{rst_core_sync_n}};
  assign ras_ready = {ras3_ready, ras2_ready, ras1_ready, ras0_ready};
  assign ras_transfer = ras_valid & ras_ready;
  assign ras_stall = ras_valid & ~ras_ready;
  assign slice_ras_ready = ras_ready;

  assign ras0_valid = ras_valid[0];
  assign ras0_entry = slice_ras_entry[0];
  assign ras0_tile  = slice_ras_tile[0];
  assign ras0_last  = slice_ras_last[0];

  assign ras1_valid = ras_valid[1];
  assign ras1_entry = slice_ras_entry[1];
  assign ras1_tile  = slice_ras_tile[1];
  assign ras1_last  = slice_ras_last[1];

  assign ras2_valid = ras_valid[2];
  assign ras2_entry = slice_ras_entry[2];
  assign ras2_tile  = slice_ras_tile[2];
  assign ras2_last  = slice_ras_last[2];

  assign ras3_valid = ras_valid[3];
  assign ras3_entry = slice_ras_entry[3];
  assign ras3_tile  = slice_ras_tile[3];
  assign ras3_last  = slice_ras_last[3];

  // registers
  logic        req;
  logic [3:0]  req_index;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  isb_apb_regs u_apb (
    .pclk       (pclk),
    .rst_n      (rst_apb_sync_n),
    .test_mode  (test_mode),
    .psel       (psel),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .req_index  (req_index),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .core_rst_n (rst_core_sync_n)
  );

  isb_core_regs u_core_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .req               (req),
    .req_index         (req_index),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .stat_record       (stat_record),
    .stat_drop         (stat_drop),
    .stat_chunk        (stat_chunk),
    .stat_batch        (stat_batch),
    .ras_transfer      (ras_transfer),
    .ras_stall         (ras_stall),
    .status_half_busy  (status_half_busy),
    .status_chunk_open (status_chunk_open)
  );

endmodule
