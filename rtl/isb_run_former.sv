// Sixteen-slot insertion sorter that cuts each chunk into sorted runs of 16.
// Every insert drops the head slot and places the new record behind the older
// runs and behind the records of its own run whose keys are not above its own,
// so runs leave in order with ties in arrival order. After a chunk end, idle
// input cycles insert empty slots ahead of the open run until the ended chunk
// is out. Each run goes, one record per word, into a free 16-word region of
// its chunk's run buffer, and the chunk is handed to the merger with its record
// count and region map.
module isb_run_former
  import isb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            in_valid,
  output logic            in_ready,
  input  record_t         in_record,
  input  logic            in_has_record,
  input  logic            in_end,

  output logic            run_we,
  output logic            run_wbuf,
  output logic [6:0]      run_waddr,
  output record_t         run_wdata,

  output logic            runs_done,
  output logic [7:0]      runs_records,
  output logic [7:0][2:0] runs_map,
  input  logic            runs_taken,
  input  logic [1:0][7:0] region_release
);

  typedef struct packed {
    logic    valid;
    logic    chunk_end;
    record_t record;
  } slot_t;

  slot_t [RUN_LENGTH-1:0] slot;
  logic  [RUN_LENGTH-1:0] open_run;

  // Buffer state
  // A run takes a region when its first record is written. At most two chunks
  // may wait in the merger before its leaves have started them.
  logic            write_buffer;
  logic [1:0][7:0] region_free;
  logic [6:0]      write_addr;
  logic [2:0]      write_region;
  logic [2:0]      new_region;
  logic            run_start;
  logic [1:0]      pending;
  logic            region_ok;
  logic            handover_ok;
  logic            can_shift;

  assign run_start = write_addr[3:0] == 4'd0;

  always_comb begin
    new_region = '0;
    for (int r = 7; r >= 0; r--) begin
      if (region_free[write_buffer][r]) begin
        new_region = 3'(r);
      end
    end
  end

  assign region_ok = !run_start | (region_free[write_buffer] != '0);
  assign handover_ok = !slot[0].chunk_end | (pending != 2'd2);
  assign can_shift = !slot[0].valid | (region_ok & handover_ok);

  // Step choice
  // An end mark without a record tags the last slot in place, which holds the
  // largest record of the open run.
  logic insert;
  logic mark;
  logic flush;
  logic bubble;
  logic shift;

  assign in_ready = !in_has_record | can_shift;
  assign insert = in_valid & in_has_record & can_shift;
  assign mark = in_valid & !in_has_record;
  always_comb begin
    flush = 1'b0;
    for (int i = 0; i < RUN_LENGTH; i++) begin
      flush = flush | (slot[i].valid & slot[i].chunk_end);
    end
  end
  assign bubble = !in_valid & flush & can_shift;
  assign shift = insert | bubble;

  // Insert position
  // ahead[i] is set for the slots that stay ahead of the new slot. A full run
  // counts as older, so the next record starts a new run in the last slot.
  logic                  new_run;
  logic [RUN_LENGTH-1:0] ahead;
  slot_t                 incoming;

  assign new_run = open_run[0];

  always_comb begin
    for (int i = 0; i < RUN_LENGTH; i++) begin
      ahead[i] = shift & (!open_run[i] | (insert & (new_run | (slot[i].record.key <= in_record.key))));
    end
  end

  assign incoming.valid = insert;
  assign incoming.chunk_end = 1'b0;
  assign incoming.record = in_record;

  // Slot update
  slot_t [RUN_LENGTH-1:0] slot_next;
  logic                   slot_gclk;

  always_comb begin
    for (int i = 0; i < RUN_LENGTH - 1; i++) begin
      if (ahead[i + 1]) begin
        slot_next[i] = slot[i + 1];
      end else if (ahead[i]) begin
        slot_next[i] = incoming;
      end else begin
        slot_next[i] = slot[i];
      end
    end
    if (ahead[RUN_LENGTH - 1]) begin
      slot_next[RUN_LENGTH - 1] = incoming;
      slot_next[RUN_LENGTH - 1].chunk_end = insert & in_end;
    end else begin
      slot_next[RUN_LENGTH - 1] = slot[RUN_LENGTH - 1];
      slot_next[RUN_LENGTH - 1].chunk_end = slot[RUN_LENGTH - 1].chunk_end | (insert & in_end) | mark;
    end
  end

  isb_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (shift | mark | !rst_n),
    .test_mode (test_mode),
    .gclk      (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  // Open run
  // Slots of the run being built, always at the back. A chunk end closes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_run <= '0;
    end else if (insert & in_end) begin
      open_run <= '0;
    end else if (insert) begin
      open_run <= {1'b1, (new_run ? {(RUN_LENGTH - 1){1'b0}} : open_run[RUN_LENGTH-1:1])};
    end else if (mark) begin
      open_run <= '0;
    end
  end

  // Run buffer write
  logic            write;
  logic            handover;
  logic [2:0]      region;
  logic [7:0][2:0] region_map;
  logic [7:0][2:0] region_map_next;

  assign write = shift & slot[0].valid;
  assign handover = write & slot[0].chunk_end;
  assign region = run_start ? new_region : write_region;

  always_comb begin
    region_map_next = region_map;
    region_map_next[write_addr[6:4]] = region;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_we <= 1'b0;
      run_wbuf <= 1'b0;
      run_waddr <= '0;
      run_wdata <= '0;
      runs_done <= 1'b0;
      runs_records <= '0;
      runs_map <= '0;
    end else begin
      run_we <= write;
      runs_done <= handover;
      if (write) begin
        run_wbuf <= write_buffer;
        run_waddr <= {region, write_addr[3:0]};
        run_wdata <= slot[0].record;
      end
      if (handover) begin
        runs_records <= 8'(write_addr) + 8'd1;
        runs_map <= region_map_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_addr <= '0;
      write_region <= '0;
      region_map <= '0;
      region_free <= '1;
      pending <= '0;
    end else begin
      if (write) begin
        write_addr <= handover ? 7'd0 : write_addr + 7'd1;
        write_region <= region;
        region_map <= region_map_next;
      end
      if (handover) begin
        write_buffer <= !write_buffer;
      end
      pending <= pending + 2'(handover) - 2'(runs_taken);
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 8; r++) begin
          if (region_release[b][r]) begin
            region_free[b][r] <= 1'b1;
          end else if (write && run_start && write_buffer == b[0] && new_region == 3'(r)) begin
            region_free[b][r] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
