// Grants each run bank to one access a cycle and registers the bank's pins.
// Refill reads win over fill writes. Among the reads of one bank, a leaf's
// first refill of a visible segment goes first, because that word decides
// when the tree can start the tile. The other refills of the current tile
// come next and the prefetch of hidden segments for the next tile last, so
// that a leaf feeding the tree at full rate never waits behind a prefetch.
// Within each class the priority rotates past the last leaf served.
module isb_bank_arbiter
  import isb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // refill reads
  input  logic [LEAVES-1:0]      req_valid,
  input  logic [LEAVES-1:0]      req_first,
  input  logic [LEAVES-1:0]      req_hidden,
  input  logic [LEAVES-1:0][1:0] req_bank,
  input  logic [LEAVES-1:0][7:0] req_addr,
  output logic [LEAVES-1:0]      grant,

  // fill writes
  input  logic [3:0]             wr_valid,
  input  logic [3:0][7:0]        wr_addr,
  input  logic [3:0][63:0]       wr_data,
  output logic [3:0]             wr_ready,

  // bank pins
  output logic [3:0]             bank_req,
  output logic [3:0]             bank_write,
  output logic [3:0][7:0]        bank_addr,
  output logic [3:0][63:0]       bank_wdata,

  // read tags, valid in the cycle the bank sees the read
  output logic [3:0]             read_valid,
  output logic [3:0][LEAF_W-1:0] read_leaf
);

  logic [3:0][LEAVES-1:0] bank_grant;

  for (genvar b = 0; b < 4; b++) begin : bank

    // Requests for this bank
    logic [LEAVES-1:0] asking;
    logic [LEAVES-1:0] first_asking;
    logic [LEAVES-1:0] shown_asking;
    logic [LEAVES-1:0] eligible;
    logic [LEAVES-1:0] above;
    logic [LEAVES-1:0] upper;
    logic [LEAVES-1:0] pick;
    logic [LEAVES-1:0] served_above;
    logic              any_read;
    logic [7:0]        pick_addr;
    logic [LEAF_W-1:0] pick_leaf;

    always_comb begin
      for (int i = 0; i < LEAVES; i++) begin
        asking[i] = req_valid[i] & (req_bank[i] == 2'(b));
      end
    end

    assign first_asking = asking & req_first;
    assign shown_asking = asking & ~req_hidden;
    assign eligible = (|first_asking) ? first_asking
                    : (|shown_asking) ? shown_asking
                    : asking;
    assign any_read = |asking;

    // Rotating priority
    // The leaves above the last one served come first, then the rest from
    // leaf 0 up.
    assign upper = eligible & above;
    assign pick = (|upper) ? (upper & (~upper + 1'b1)) : (eligible & (~eligible + 1'b1));

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < LEAVES; i++) begin
        served_above[i] = seen;
        seen = seen | pick[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above <= '0;
      end else if (any_read) begin
        above <= served_above;
      end
    end

    always_comb begin
      pick_addr = '0;
      pick_leaf = '0;
      for (int i = 0; i < LEAVES; i++) begin
        pick_addr = pick_addr | (pick[i] ? req_addr[i] : 8'd0);
        pick_leaf = pick_leaf | (pick[i] ? LEAF_W'(i) : '0);
      end
    end

    assign bank_grant[b] = pick;
    assign wr_ready[b] = !any_read;

    // Bank pins
    logic        write_taken;
    logic        gclk_wdata;
    logic [63:0] wdata;

    assign write_taken = wr_valid[b] & !any_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_addr[b] <= '0;
        read_valid[b] <= 1'b0;
        read_leaf[b] <= '0;
      end else begin
        bank_req[b] <= any_read | write_taken;
        bank_write[b] <= write_taken;
        read_valid[b] <= any_read;
        if (any_read) begin
          bank_addr[b] <= pick_addr;
          read_leaf[b] <= pick_leaf;
        end else if (write_taken) begin
          bank_addr[b] <= wr_addr[b];
        end
      end
    end

    isb_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (write_taken | !rst_n),
      .test_mode (test_mode),
      .gclk      (gclk_wdata)
    );

    always_ff @(posedge gclk_wdata) begin
      if (!rst_n) begin
        wdata <= '0;
      end else begin
        wdata <= wr_data[b];
      end
    end

    assign bank_wdata[b] = wdata;
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < 4; b++) begin
      grant = grant | bank_grant[b];
    end
  end

endmodule
