// Pipeline registers of one fill stream in the south channel, in both directions.
module isb_fill_channel
  import isb_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // scatter side
  input  logic              send_valid,
  input  logic [FILL_W-1:0] send_data,
  output logic              credit_return,
  output logic [1:0]        slice_free,

  // slice side
  output logic              fill_valid,
  output logic [FILL_W-1:0] fill_data,
  input  logic              fill_credit,
  input  logic [1:0]        bat_free
);

  logic              valid_chain  [STAGES + 1];
  logic [FILL_W-1:0] data_chain   [STAGES + 1];
  logic              credit_chain [STAGES + 1];
  logic [1:0]        free_chain   [STAGES + 1];

  assign valid_chain[0] = send_valid;
  assign data_chain[0] = send_data;
  assign credit_chain[0] = fill_credit;
  assign free_chain[0] = bat_free;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic              data_clk;
    logic              valid_q;
    logic [FILL_W-1:0] data_q;
    logic              credit_q;
    logic [1:0]        free_q;

    isb_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_chain[stage] || !rst_n),
      .test_mode (test_mode),
      .gclk      (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= data_chain[stage];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        credit_q <= 1'b0;
        free_q <= '0;
      end else begin
        valid_q <= valid_chain[stage];
        credit_q <= credit_chain[stage];
        free_q <= free_chain[stage];
      end
    end

    assign valid_chain[stage + 1] = valid_q;
    assign data_chain[stage + 1] = data_q;
    assign credit_chain[stage + 1] = credit_q;
    assign free_chain[stage + 1] = free_q;
  end

  assign fill_valid = valid_chain[STAGES];
  assign fill_data = data_chain[STAGES];
  assign credit_return = credit_chain[STAGES];
  assign slice_free = free_chain[STAGES];

endmodule
