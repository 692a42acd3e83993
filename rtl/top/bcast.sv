// ============================================================================
// bcast.sv : spine broadcast to the slices with credits
// ============================================================================

module bcast
  import vse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 split_valid,
  output logic                 split_ready,
  input  logic [BC_W-1:0]      split_data,

  output logic [1:0]           pair_valid,
  output logic [1:0][BC_W-1:0] pair_data,

  input  logic [SLICES-1:0]    bc_credit
);

  localparam int CREDIT_W = $clog2(BC_CREDITS + 1);

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  logic [CREDIT_W-1:0] credits [SLICES];
  logic [SLICES-1:0]   credit_left;
  logic                send;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_left[s] = (credits[s] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s] <= CREDIT_W'(BC_CREDITS);
      end else if (send && !bc_credit[s]) begin
        credits[s] <= credits[s] - 1'b1;
      end else if (!send && bc_credit[s]) begin
        credits[s] <= credits[s] + 1'b1;
      end
    end

    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
      credits[s] <= CREDIT_W'(BC_CREDITS));
  end

  assign split_ready = &credit_left;
  assign send        = split_valid & split_ready;

  // ==========================================================================
  // Pair registers
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic            pair_clk;
    logic [BC_W-1:0] pair_item;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_item <= split_data;
    end

    assign pair_data[p] = pair_item;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[p] <= 1'b0;
      end else begin
        pair_valid[p] <= send;
      end
    end
  end

endmodule
