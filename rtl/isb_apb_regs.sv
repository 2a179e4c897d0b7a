// APB side of the register block. ID and every decode error are answered
// here on pclk, and the other registers are reached through a four-phase
// level handshake with the core side. After the acknowledge we hold the
// response for three more cycles and watch the core reset, because a core
// reset in that window may have cleared the read data as we sampled it.
module isb_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        core_rst_n
);

  localparam logic [31:0] ID_VALUE = 32'h4953_4201;

  // register map, word index
  localparam logic [3:0] INDEX_ID      = 4'd0;
  localparam logic [3:0] INDEX_SCRATCH = 4'd2;
  localparam logic [3:0] INDEX_CONTROL = 4'd3;
  localparam logic [3:0] INDEX_LAST    = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CHECK1,
    CHECK2,
    CHECK3
  } state_t;

  state_t state;
  state_t state_next;

  // synchronizers
  logic ack_sync;
  logic core_ready;

  isb_sync2 u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  isb_sync2 u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  // pin registers
  // They load only while idle, so during an access they also serve as the
  // request fields that the core samples. They hold at the edge at which an
  // access starts too, because by then the master may have left the bus
  // after its reset fell. In reset that edge loads, so that psel_q clears.
  // The fields have no reset, so that a reset can never change them while
  // req is high or the core may still see it high. Only psel_q is cleared.
  logic        psel_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic        pin_gclk;
  logic        start;

  isb_clock_gate u_pin_gate (
    .clk       (pclk),
    .enable    ((state == IDLE) && !(start && rst_n)),
    .test_mode (test_mode),
    .gclk      (pin_gclk)
  );

  always_ff @(posedge pin_gclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= psel;
    end
  end

  always_ff @(posedge pin_gclk) begin
    pwrite_q <= pwrite;
    paddr_q  <= paddr;
    pwdata_q <= pwdata;
  end

  // decode
  logic [3:0] index;
  logic       mapped;
  logic       writable;
  logic       decode_error;

  assign index        = paddr_q[5:2];
  assign mapped       = (paddr_q[1:0] == 2'b00) && (paddr_q[11:6] == '0) && (index <= INDEX_LAST);
  assign writable     = (index == INDEX_SCRATCH) || (index == INDEX_CONTROL);
  assign decode_error = !mapped || (pwrite_q && !writable);

  // access control
  // The pin registers still show the finished access while pready is high
  // and for one cycle after, so a new access cannot start in those cycles.
  // A core access whose start finds the acknowledge of the previous one
  // still high stays in IDLE and starts again in the next cycle.
  logic req_q;
  logic req_next;
  logic pready_q;
  logic settle_q;
  logic respond;
  logic respond_error;
  logic respond_id;
  logic capture;

  assign start = (state == IDLE) && psel_q && !pready_q && !settle_q;

  always_comb begin
    state_next    = state;
    req_next      = req_q;
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_id    = 1'b0;
    capture       = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          if (decode_error) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (index == INDEX_ID) begin
            respond    = 1'b1;
            respond_id = 1'b1;
          end else if (!core_ready) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (!ack_sync) begin
            req_next   = 1'b1;
            state_next = REQUEST;
          end
        end
      end
      REQUEST: begin
        if (!core_ready) begin
          respond       = 1'b1;
          respond_error = 1'b1;
          req_next      = 1'b0;
          state_next    = IDLE;
        end else if (ack_sync) begin
          capture    = 1'b1;
          req_next   = 1'b0;
          state_next = CHECK1;
        end
      end
      CHECK1: begin
        if (!core_ready) begin
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = IDLE;
        end else begin
          state_next = CHECK2;
        end
      end
      CHECK2: begin
        if (!core_ready) begin
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = IDLE;
        end else begin
          state_next = CHECK3;
        end
      end
      CHECK3: begin
        respond       = 1'b1;
        respond_error = !core_ready;
        state_next    = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state    <= IDLE;
      req_q    <= 1'b0;
      pready_q <= 1'b0;
      settle_q <= 1'b0;
      pslverr  <= 1'b0;
    end else begin
      state    <= state_next;
      req_q    <= req_next;
      pready_q <= respond;
      settle_q <= pready_q;
      pslverr  <= respond_error;
    end
  end

  // read data
  logic prdata_gclk;

  isb_clock_gate u_prdata_gate (
    .clk       (pclk),
    .enable    (capture || respond_error || respond_id || !rst_n),
    .test_mode (test_mode),
    .gclk      (prdata_gclk)
  );

  always_ff @(posedge prdata_gclk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (respond_error) begin
      prdata <= '0;
    end else if (respond_id) begin
      prdata <= ID_VALUE;
    end else begin
      prdata <= ack_rdata;
    end
  end

  // outputs
  // The reset gate keeps pready low from the edge where this side enters reset.
  assign pready    = pready_q && rst_n;
  assign req       = req_q;
  assign req_index = index;
  assign req_write = pwrite_q;
  assign req_wdata = pwdata_q;

endmodule
