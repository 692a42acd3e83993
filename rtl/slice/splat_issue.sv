// ============================================================================
// splat_issue.sv : bank operation order and issue for one view
// ============================================================================

module splat_issue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  issue_load,
  input  logic                  issue_first,
  input  logic                  issue_second,
  input  logic                  line_parity,

  input  logic [1:0][1:0]       op_valid,
  input  logic [1:0][1:0][7:0]  op_pixel,
  input  logic [1:0][1:0]       op_second,
  input  logic [1:0][3:0]       fraction,
  input  logic [1:0][7:0]       share1,
  input  logic [1:0][7:0]       share2,
  input  logic [1:0][7:0]       alpha1,
  input  logic [1:0][7:0]       alpha2,
  input  logic [1:0][31:0]      argb,
  input  logic [1:0][15:0]      depth,

  output logic [1:0]            bank_valid,
  output logic [1:0]            bank_buffer,
  output logic [1:0][6:0]       bank_word,
  output logic [1:0][15:0]      bank_depth,
  output logic [1:0][7:0]       bank_cover,
  output logic [1:0][7:0]       bank_factor1,
  output logic [1:0][7:0]       bank_factor2,
  output logic [1:0][31:0]      bank_argb
);

  typedef struct packed {
    logic       valid;
    logic       layer;
    logic [7:0] key;
    logic [7:0] weight;
    logic [7:0] factor1;
    logic [7:0] factor2;
  } operation_t;

  // ==========================================================================
  // Factors of both operations of each layer
  // ==========================================================================
  // For the left pixel F1 = a1 - share1 and F2 = 255 - a2 + share2, exact
  // because 255 is odd and no quotient is a half.
  logic [1:0][1:0][7:0] weight;
  logic [1:0][1:0][7:0] factor1;
  logic [1:0][1:0][7:0] factor2;

  for (genvar l = 0; l < 2; l++) begin : g_layer
    assign weight[l][1]  = {fraction[l], 4'b0000};
    assign weight[l][0]  = ~weight[l][1];
    assign factor1[l][1] = share1[l];
    assign factor1[l][0] = alpha1[l] - share1[l];
    assign factor2[l][1] = ~share2[l];
    assign factor2[l][0] = ~alpha2[l] + share2[l];
  end

  // ==========================================================================
  // Order within the slot
  // ==========================================================================
  // The first operation of a bank must differ from the last one of the
  // position before, so an operation on that word goes second. Operations on
  // one word are then at least two cycles apart.
  operation_t [1:0][1:0] slot;
  logic       [1:0]      last_valid;
  logic       [1:0][7:0] last_key;
  logic       [1:0]      next_last_valid;
  logic       [1:0][7:0] next_last_key;

  for (genvar b = 0; b < 2; b++) begin : g_order
    operation_t [1:0] candidate;
    logic       [1:0] repeat_last;

    for (genvar l = 0; l < 2; l++) begin : g_candidate
      logic right;

      assign right                = op_second[l][b];
      assign candidate[l].valid   = op_valid[l][b];
      assign candidate[l].layer   = 1'(l);
      assign candidate[l].key     = {line_parity ^ op_pixel[l][b][7], op_pixel[l][b][6:0]};
      assign candidate[l].weight  = weight[l][right];
      assign candidate[l].factor1 = factor1[l][right];
      assign candidate[l].factor2 = factor2[l][right];
      assign repeat_last[l]       = last_valid[b] & (candidate[l].key == last_key[b]);
    end

    always_comb begin
      slot[b] = '0;
      if (candidate[0].valid && candidate[1].valid) begin
        if (repeat_last[0]) begin
          slot[b] = {candidate[0], candidate[1]};
        end else begin
          slot[b] = {candidate[1], candidate[0]};
        end
      end else if (candidate[0].valid) begin
        slot[b][repeat_last[0]] = candidate[0];
      end else if (candidate[1].valid) begin
        slot[b][repeat_last[1]] = candidate[1];
      end
    end

    assign next_last_valid[b] = slot[b][0].valid | slot[b][1].valid;
    assign next_last_key[b]   = slot[b][1].valid ? slot[b][1].key : slot[b][0].key;
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================
  logic                  issue_clk;
  operation_t [1:0][1:0] held;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    held     <= slot;
    last_key <= next_last_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else if (issue_load) begin
      last_valid <= next_last_valid;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_issue
    operation_t chosen;

    assign chosen          = held[b][issue_second];
    assign bank_valid[b]   = (issue_first | issue_second) & chosen.valid;
    assign bank_buffer[b]  = chosen.key[7];
    assign bank_word[b]    = chosen.key[6:0];
    assign bank_cover[b]   = chosen.weight;
    assign bank_factor1[b] = chosen.factor1;
    assign bank_factor2[b] = chosen.factor2;
    assign bank_depth[b]   = depth[chosen.layer];
    assign bank_argb[b]    = argb[chosen.layer];
  end

endmodule
