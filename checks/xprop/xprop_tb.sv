// Four-state run of the top's RTL: no control output is unknown after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_CYCLES = 600;
  localparam int RECORDS = 24;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'bx;
  logic presetn = 1'bx;

  always #0.5 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  logic        rec_valid = 1'b0;
  logic [47:0] rec_data = '0;
  logic        rec_last = 1'b0;
  logic        rec_ready;

  logic [3:0]       ras_valid;
  logic [3:0][31:0] ras_entry;
  logic [3:0][3:0]  ras_tile;
  logic [3:0]       ras_last;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [19:0] scan_out;

  isb_top dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (rst_core_n),
    .presetn    (presetn),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_ready  (rec_ready),
    .ras0_valid (ras_valid[0]),
    .ras0_entry (ras_entry[0]),
    .ras0_tile  (ras_tile[0]),
    .ras0_last  (ras_last[0]),
    .ras0_ready (1'b1),
    .ras1_valid (ras_valid[1]),
    .ras1_entry (ras_entry[1]),
    .ras1_tile  (ras_tile[1]),
    .ras1_last  (ras_last[1]),
    .ras1_ready (1'b1),
    .ras2_valid (ras_valid[2]),
    .ras2_entry (ras_entry[2]),
    .ras2_tile  (ras_tile[2]),
    .ras2_last  (ras_last[2]),
    .ras2_ready (1'b1),
    .ras3_valid (ras_valid[3]),
    .ras3_entry (ras_entry[3]),
    .ras3_tile  (ras_tile[3]),
    .ras3_last  (ras_last[3]),
    .ras3_ready (1'b1),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // control outputs
  bit released = 1'b0;
  int unknown = 0;
  int entries = 0;
  int accesses = 0;

  task automatic look(string where);
    logic [11:0] controls;
    controls = {rec_ready, ras_valid, ras_last, pready, pslverr};
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t %s: rec_ready %b ras_valid %b ras_last %b pready %b pslverr %b",
                 $realtime, where, rec_ready, ras_valid, ras_last, pready, pslverr);
      end
    end
  endtask

  always @(negedge clk_core) if (released) begin
    look("clk_core");
    for (int port = 0; port < 4; port++) if (ras_valid[port] === 1'b1) entries++;
  end

  always @(negedge pclk) if (released) look("pclk");

  // stimulus
  // The resets start unknown and fall at 0.1 ns, because a level that is low
  // from time zero gives the asynchronous synchronizers no edge. Both are held
  // for 60 ns, past the 40 ns minimum, with both clocks running.
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    psel <= 1'b0;
    penable <= 1'b0;
    accesses++;
  endtask

  initial begin
    #0.1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #60;
    rst_core_n = 1'b1;
    #7;
    presetn = 1'b1;
    released = 1'b1;

    repeat (20) @(posedge clk_core);
    for (int record = 0; record < RECORDS; record++) begin
      logic [2:0] x0, x1, y0, y1;
      x0 = 3'($urandom_range(0, 6));
      y0 = 3'($urandom_range(0, 6));
      x1 = x0 + 3'($urandom_range(0, 1));
      y1 = y0 + 3'($urandom_range(0, 1));
      rec_valid <= 1'b1;
      rec_data <= {4'd0, y1, y0, x1, x0, 16'($urandom), 16'(record)};
      rec_last <= record == RECORDS - 1;
      do @(posedge clk_core); while (rec_ready !== 1'b1);
    end
    rec_valid <= 1'b0;
    rec_last <= 1'b0;
  end

  initial begin
    wait (released);
    repeat (5) @(posedge pclk);
    apb(1'b1, 12'h008, 32'h1234_5678);
    apb(1'b0, 12'h008, 32'h0);
    apb(1'b0, 12'h010, 32'h0);
  end

  initial begin
    wait (released);
    repeat (CORE_CYCLES) @(posedge clk_core);
    if (unknown > 0) begin
      $error("xprop: %0d samples with an unknown control output after reset", unknown);
    end else if (entries == 0 || accesses != 3) begin
      $error("xprop: the traffic did not get through (%0d entries, %0d of 3 APB accesses)", entries, accesses);
    end else begin
      $display("xprop: PASS, no unknown control output in %0d cycles after reset, %0d entries and %0d APB accesses",
               CORE_CYCLES, entries, accesses);
    end
    $finish;
  end

endmodule
