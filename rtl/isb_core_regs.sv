// Core side of the register block. A request is executed once when the
// synchronized req is seen high with ack low, and ack then holds the read
// data until req is seen low. After a reset the side waits to see req low
// first, so a req left high by the APB side is never taken as a new one.
module isb_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        req,
  input  logic [3:0]  req_index,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  input  logic        stat_record,
  input  logic        stat_drop,
  input  logic        stat_chunk,
  input  logic        stat_batch,
  input  logic [3:0]  ras_transfer,
  input  logic [3:0]  ras_stall,
  input  logic [1:0]  status_half_busy,
  input  logic        status_chunk_open
);

  // register map, word index
  localparam logic [3:0] INDEX_STATUS   = 4'd1;
  localparam logic [3:0] INDEX_SCRATCH  = 4'd2;
  localparam logic [3:0] INDEX_CONTROL  = 4'd3;
  localparam logic [3:0] INDEX_RECORDS  = 4'd4;
  localparam logic [3:0] INDEX_DROPPED  = 4'd5;
  localparam logic [3:0] INDEX_CHUNKS   = 4'd6;
  localparam logic [3:0] INDEX_BATCHES  = 4'd7;
  localparam logic [3:0] INDEX_ENTRIES0 = 4'd8;
  localparam logic [3:0] INDEX_ENTRIES1 = 4'd9;
  localparam logic [3:0] INDEX_ENTRIES2 = 4'd10;
  localparam logic [3:0] INDEX_ENTRIES3 = 4'd11;
  localparam logic [3:0] INDEX_STALL0   = 4'd12;
  localparam logic [3:0] INDEX_STALL1   = 4'd13;
  localparam logic [3:0] INDEX_STALL2   = 4'd14;
  localparam logic [3:0] INDEX_STALL3   = 4'd15;

  // request handshake
  logic req_sync;
  logic req_seen_low;
  logic execute;

  isb_sync2 u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign execute = req_seen_low && req_sync && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
      ack          <= 1'b0;
    end else begin
      if (!req_sync) begin
        req_seen_low <= 1'b1;
      end
      if (execute) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // register writes
  logic write_scratch;
  logic clear_request;
  logic clear_q;

  assign write_scratch = execute && req_write && (req_index == INDEX_SCRATCH);
  assign clear_request = execute && req_write && (req_index == INDEX_CONTROL) && req_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_request;
    end
  end

  logic [31:0] scratch;
  logic        scratch_gclk;

  isb_clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (write_scratch || !rst_n),
    .test_mode (test_mode),
    .gclk      (scratch_gclk)
  );

  always_ff @(posedge scratch_gclk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= req_wdata;
    end
  end

  // counters
  logic [31:0] records;
  logic [31:0] dropped;
  logic [31:0] chunks;
  logic [31:0] batches;
  logic [31:0] entries [4];
  logic [31:0] stalls [4];

  isb_event_counter u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .count_event (stat_record),
    .clear       (clear_q),
    .count       (records)
  );

  isb_event_counter u_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .count_event (stat_drop),
    .clear       (clear_q),
    .count       (dropped)
  );

  isb_event_counter u_chunks (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .count_event (stat_chunk),
    .clear       (clear_q),
    .count       (chunks)
  );

  isb_event_counter u_batches (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .count_event (stat_batch),
    .clear       (clear_q),
    .count       (batches)
  );

  for (genvar k = 0; k < 4; k++) begin : g_entries
    isb_event_counter u_entries (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .count_event (ras_transfer[k]),
      .clear       (clear_q),
      .count       (entries[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_stalls
    isb_event_counter u_stalls (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .count_event (ras_stall[k]),
      .clear       (clear_q),
      .count       (stalls[k])
    );
  end

  // read data
  // Writes return 0. The value is held until the next request, so the APB
  // side can sample it as qualified data once it sees ack.
  logic [31:0] read_value;
  logic        rdata_gclk;

  always_comb begin
    read_value = '0;
    if (!req_write) begin
      case (req_index)
        INDEX_STATUS:   read_value = {29'd0, status_chunk_open, status_half_busy};
        INDEX_SCRATCH:  read_value = scratch;
        INDEX_RECORDS:  read_value = records;
        INDEX_DROPPED:  read_value = dropped;
        INDEX_CHUNKS:   read_value = chunks;
        INDEX_BATCHES:  read_value = batches;
        INDEX_ENTRIES0: read_value = entries[0];
        INDEX_ENTRIES1: read_value = entries[1];
        INDEX_ENTRIES2: read_value = entries[2];
        INDEX_ENTRIES3: read_value = entries[3];
        INDEX_STALL0:   read_value = stalls[0];
        INDEX_STALL1:   read_value = stalls[1];
        INDEX_STALL2:   read_value = stalls[2];
        INDEX_STALL3:   read_value = stalls[3];
        default:        read_value = '0;
      endcase
    end
  end

  isb_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (execute || !rst_n),
    .test_mode (test_mode),
    .gclk      (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= read_value;
    end
  end

endmodule
