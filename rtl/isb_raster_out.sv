// Raster port of the slice: an output register and a skid register. The ready
// toward the tree is the skid register being empty, a flop, so the port's
// ready pin only enables the two registers and reaches nothing deeper.
module isb_raster_out
  import isb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // tree root
  input  logic        in_valid,
  output logic        in_ready,
  input  entry_t      in_entry,
  input  logic [3:0]  in_tile,
  input  logic        in_last,
  input  logic        in_half_end,
  input  logic        in_half,

  // port
  output logic        ras_valid,
  output logic [31:0] ras_entry,
  output logic [3:0]  ras_tile,
  output logic        ras_last,
  input  logic        ras_ready,

  // a half's last entry has been taken
  output logic        half_done,
  output logic        half_done_half
);

  typedef struct packed {
    entry_t     entry;
    logic [3:0] tile;
    logic       last;
    logic       half_end;
    logic       half;
  } beat_t;

  beat_t incoming;
  beat_t port;
  beat_t skid;
  logic  skid_valid;
  logic  accept;
  logic  port_free;

  assign incoming = '{entry: in_entry, tile: in_tile, last: in_last, half_end: in_half_end, half: in_half};
  assign in_ready = !skid_valid;
  assign accept = in_valid & !skid_valid;
  assign port_free = !ras_valid | ras_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ras_valid <= 1'b0;
      port <= '0;
      skid_valid <= 1'b0;
      skid <= '0;
    end else if (port_free) begin
      if (skid_valid) begin
        ras_valid <= 1'b1;
        port <= skid;
        skid_valid <= 1'b0;
      end else begin
        ras_valid <= accept;
        if (accept) begin
          port <= incoming;
        end
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid <= incoming;
    end
  end

  assign ras_entry = port.entry;
  assign ras_tile = port.tile;
  assign ras_last = port.last;
  assign half_done = ras_valid & ras_ready & port.half_end;
  assign half_done_half = port.half;

endmodule
