// One node of the merge tree, with a two-entry output buffer. Each cycle it
// compares the two child heads and takes the smaller (ties to child 0, whose
// leaves are the lower ones) whenever its buffer is not full, and it offers the
// first buffer entry to its parent. The refill never looks at the parent's pop,
// so every path starts and ends within one level of the tree.
module isb_merge_node #(
  parameter int DATA_W  = 32,
  parameter bit CHUNKED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [1:0]             child_valid,
  input  logic [1:0]             child_arrived,
  input  logic [1:0][15:0]       child_key,
  input  logic [1:0][DATA_W-1:0] child_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]             child_end,
  input  logic [1:0]             child_parity,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]             child_pop,

  output logic                   out_valid,
  output logic                   out_arrived,
  output logic [15:0]            out_key,
  output logic [DATA_W:0]        out_data,
  output logic                   out_end,
  output logic                   out_parity,
  input  logic                   out_pop,
  output logic                   filling
);

  // Buffer slot contents. The child index bit goes on top of the child's data,
  // so the root's data carries the leaf number above the leaf's payload.
  typedef struct packed {
    logic              end_mark;
    logic              parity;
    logic [15:0]       key;
    logic [DATA_W:0]   data;
  } slot_t;

  logic [1:0] child_ready;
  logic       take_upper;
  logic       pass_end;
  logic       winner_valid;
  logic       winner_arrived;
  logic       fire;
  slot_t      winner;

  logic       valid0;
  logic       arrived0;
  logic       valid1;
  slot_t      slot0;
  slot_t      slot1;

  assign child_ready = child_valid & child_arrived;

  // Child choice
  if (CHUNKED) begin : chunked
    logic       parity;
    logic [1:0] current;

    // An end marker counts as larger than every key. The node takes the end
    // markers of both children in one pop, passes one marker up and then
    // serves the other parity. Until then a child showing the other parity is
    // not served.
    assign current[0] = child_ready[0] & (child_parity[0] == parity);
    assign current[1] = child_ready[1] & (child_parity[1] == parity);
    assign pass_end = child_end[0] & child_end[1];
    assign take_upper = child_end[0] | (!child_end[1] & (child_key[1] < child_key[0]));
    assign winner_valid = &current;
    assign winner_arrived = &current;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parity <= 1'b0;
      end else if (fire && pass_end) begin
        parity <= !parity;
      end
    end

    assign winner.end_mark = pass_end;
    assign winner.parity = parity;
  end else begin : slice
    // A leaf without entries left in the tile shows no head. A head whose data
    // has not arrived still takes part in the compare with its key as a lower
    // bound, but is never popped.
    assign pass_end = 1'b0;
    assign take_upper = child_valid[1] & (!child_valid[0] | (child_key[1] < child_key[0]));
    assign winner_valid = |child_valid;
    assign winner_arrived = take_upper ? child_ready[1] : child_ready[0];

    assign winner.end_mark = 1'b0;
    assign winner.parity = 1'b0;
  end

  assign fire = winner_valid & winner_arrived & !valid1;
  assign child_pop[0] = fire & (!take_upper | pass_end);
  assign child_pop[1] = fire & (take_upper | pass_end);

  assign winner.key = take_upper ? child_key[1] : child_key[0];
  assign winner.data = {take_upper, take_upper ? child_data[1] : child_data[0]};

  // Buffer control
  // Slot 0 reloads whenever it holds no entry, so in slice mode an empty node
  // keeps the smaller child's key as a placeholder head (valid, not arrived)
  // and its parent can already compare against it. Its clock stays off while
  // the node and both children are empty.
  logic shift;
  logic load0;
  logic load1;
  logic write0;

  assign shift = out_pop & valid1;
  assign load0 = out_pop | !arrived0;
  assign load1 = fire & arrived0;
  assign write0 = shift | (load0 & winner_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      arrived0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      if (shift) begin
        valid0 <= 1'b1;
        arrived0 <= 1'b1;
      end else if (load0) begin
        valid0 <= winner_valid;
        arrived0 <= fire;
      end
      valid1 <= (valid1 | load1) & !out_pop;
    end
  end

  // Buffer slots
  logic  gclk0;
  logic  gclk1;
  slot_t slot0_next;

  isb_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (write0 | !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk0)
  );

  isb_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (load1 | !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk1)
  );

  assign slot0_next = shift ? slot1 : winner;

  always_ff @(posedge gclk0) begin
    if (!rst_n) begin
      slot0 <= '0;
    end else begin
      slot0 <= slot0_next;
    end
  end

  always_ff @(posedge gclk1) begin
    if (!rst_n) begin
      slot1 <= '0;
    end else begin
      slot1 <= winner;
    end
  end

  assign out_valid = valid0;
  assign out_arrived = arrived0;
  assign out_key = slot0.key;
  assign out_data = slot0.data;
  assign out_end = slot0.end_mark;
  assign out_parity = slot0.parity;

  // free slot and a child head to take
  assign filling = winner_valid & !valid1;

endmodule
