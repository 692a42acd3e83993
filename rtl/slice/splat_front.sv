// ============================================================================
// splat_front.sv : shared position pipeline, depth offset and alpha
// ============================================================================

module splat_front (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   accept,
  input  logic                   advance,
  input  logic                   issue_load,
  output logic                   front_valid,
  output logic                   order_valid,
  output logic [2:0]             disparity_load,

  input  logic [11:0]            pos_x,
  input  logic                   pos_eol,
  input  logic [31:0]            pos_fg_argb,
  input  logic [15:0]            pos_fg_depth,
  input  logic                   pos_bg_valid,
  input  logic [31:0]            pos_bg_argb,
  input  logic [15:0]            pos_bg_depth,
  input  logic [3:0]             pos_last_tile,
  input  logic [15:0]            reg_zplane,
  input  logic signed [7:0]      reg_gain,
  input  logic [7:0]             reg_ca1,
  input  logic [7:0]             reg_ca2,
  input  logic [2:0]             reg_bf1_1,
  input  logic [2:0]             reg_bf2_1,
  input  logic [2:0]             reg_bf1_2,
  input  logic [2:0]             reg_bf2_2,
  input  logic [11:0]            reg_width,

  output logic [1:0][24:0]       f2_offset,
  output logic [11:0]            d0_x,
  output logic [11:0]            d1_width,
  output logic [3:0]             d1_last_tile,
  output logic                   d1_bg_valid,
  output logic [1:0][7:0]        d0_alpha1,
  output logic [1:0][7:0]        d0_alpha2,
  output logic [1:0][7:0]        d2_alpha1,
  output logic [1:0][7:0]        d2_alpha2,
  output logic                   d2_eol,
  output logic [3:0]             d2_last_tile,
  output logic [3:0]             d2_high_tile,
  output logic [11:0]            issue_x,
  output logic                   issue_eol,
  output logic [1:0][31:0]       issue_argb,
  output logic [1:0][15:0]       issue_depth
);

  // Stages F0, F1, F2, D0, D1 and D2 move together on advance. A stage
  // register loads only when a position enters it.
  logic [5:0] stage_valid;
  logic [5:0] load;

  assign load[0] = accept;
  for (genvar s = 1; s < 6; s++) begin : g_load
    assign load[s] = advance & stage_valid[s-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[4:0], accept};
    end
  end

  assign front_valid    = stage_valid[0];
  assign order_valid    = stage_valid[5];
  assign disparity_load = load[5:3];

  logic [5:0] stage_clk;

  for (genvar s = 0; s < 6; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ==========================================================================
  // F0 : capture
  // ==========================================================================
  logic [11:0]      f0_x;
  logic             f0_eol;
  logic [1:0][31:0] f0_argb;
  logic [1:0][15:0] f0_depth;
  logic             f0_bg_valid;
  logic [3:0]       f0_last_tile;
  logic [15:0]      f0_zplane;
  logic [7:0]       f0_gain;
  logic [1:0][7:0]  f0_constant;
  logic [1:0]       f0_constant1;
  logic [1:0]       f0_constant2;
  logic [11:0]      f0_width;

  always_ff @(posedge stage_clk[0]) begin
    f0_x            <= pos_x;
    f0_eol          <= pos_eol;
    f0_argb         <= {pos_bg_argb, pos_fg_argb};
    f0_depth        <= {pos_bg_depth, pos_fg_depth};
    f0_bg_valid     <= pos_bg_valid;
    f0_last_tile    <= pos_last_tile;
    f0_zplane       <= reg_zplane;
    f0_gain         <= reg_gain;
    f0_constant     <= {reg_ca2, reg_ca1};
    f0_constant1    <= {reg_bf1_2 == 3'd4, reg_bf1_1 == 3'd4};
    f0_constant2    <= {reg_bf2_2 == 3'd5, reg_bf2_1 == 3'd5};
    f0_width        <= reg_width;
  end

  // ==========================================================================
  // F1 : depth offset, alpha times constant alpha
  // ==========================================================================
  logic [1:0][16:0] offset;
  logic [1:0][15:0] alpha_product;
  logic [4:0]       reach_tile;
  logic [3:0]       high_tile;

  for (genvar l = 0; l < 2; l++) begin : g_f0_layer
    bank_add #(
      .WIDTH (17)
    ) u_offset (
      .first    ({1'b0, f0_zplane}),
      .second   ({1'b1, ~f0_depth[l]}),
      .carry_in (1'b1),
      .sum      (offset[l])
    );

    bank_multiply #(
      .WIDTH_A (8),
      .WIDTH_B (8)
    ) u_alpha (
      .multiplicand (f0_constant[l]),
      .multiplier   (f0_argb[l][31:24]),
      .product      (alpha_product[l])
    );
  end

  // Last tile that a splat of this position can reach
  assign reach_tile = {1'b0, f0_x[11:8]} + 5'(f0_x[7:0] >= 8'd224);
  assign high_tile  = (reach_tile > {1'b0, f0_last_tile}) ? f0_last_tile : reach_tile[3:0];

  logic [11:0]      f1_x;
  logic             f1_eol;
  logic [1:0][31:0] f1_argb;
  logic [1:0][15:0] f1_depth;
  logic             f1_bg_valid;
  logic [3:0]       f1_last_tile;
  logic [3:0]       f1_high_tile;
  logic [1:0][16:0] f1_offset;
  logic [7:0]       f1_gain;
  logic [1:0][15:0] f1_alpha_product;
  logic [1:0][7:0]  f1_constant;
  logic [1:0]       f1_constant1;
  logic [1:0]       f1_constant2;
  logic [11:0]      f1_width;

  always_ff @(posedge stage_clk[1]) begin
    f1_x             <= f0_x;
    f1_eol           <= f0_eol;
    f1_argb          <= f0_argb;
    f1_depth         <= f0_depth;
    f1_bg_valid      <= f0_bg_valid;
    f1_last_tile     <= f0_last_tile;
    f1_high_tile     <= high_tile;
    f1_offset        <= offset;
    f1_gain          <= f0_gain;
    f1_alpha_product <= alpha_product;
    f1_constant      <= f0_constant;
    f1_constant1     <= f0_constant1;
    f1_constant2     <= f0_constant2;
    f1_width         <= f0_width;
  end

  // ==========================================================================
  // F2 : offset times gain, alpha scaled by 1/255
  // ==========================================================================
  // The gain sign bit weighs -128, so its row is the complement of the
  // shifted offset, with the one that completes the negation in the last row.
  logic [1:0][24:0] product;
  logic [1:0][7:0]  alpha;
  logic [1:0][7:0]  alpha1;
  logic [1:0][7:0]  alpha2;

  for (genvar l = 0; l < 2; l++) begin : g_f1_layer
    logic [24:0]      extended;
    logic [8:0][24:0] rows;
    logic [24:0]      product_sum;
    logic [24:0]      product_carry;

    bank_quotient u_alpha (
      .product  (f1_alpha_product[l]),
      .quotient (alpha[l])
    );

    assign alpha1[l] = f1_constant1[l] ? f1_constant[l] : alpha[l];
    assign alpha2[l] = f1_constant2[l] ? f1_constant[l] : alpha[l];
    assign extended  = 25'(signed'(f1_offset[l]));

    for (genvar i = 0; i < 7; i++) begin : g_row
      assign rows[i] = (extended & {25{f1_gain[i]}}) << i;
    end
    assign rows[7] = ~(extended << 7) & {25{f1_gain[7]}};
    assign rows[8] = 25'(f1_gain[7]);

    bank_csa #(
      .ROWS  (9),
      .WIDTH (25)
    ) u_csa (
      .rows  (rows),
      .sum   (product_sum),
      .carry (product_carry)
    );

    bank_add #(
      .WIDTH (25)
    ) u_add (
      .first    (product_sum),
      .second   (product_carry),
      .carry_in (1'b0),
      .sum      (product[l])
    );
  end

  logic [11:0]      f2_x;
  logic             f2_eol;
  logic [1:0][31:0] f2_argb;
  logic [1:0][15:0] f2_depth;
  logic             f2_bg_valid;
  logic [3:0]       f2_last_tile;
  logic [3:0]       f2_high_tile;
  logic [1:0][7:0]  f2_alpha1;
  logic [1:0][7:0]  f2_alpha2;
  logic [11:0]      f2_width;

  always_ff @(posedge stage_clk[2]) begin
    f2_x         <= f1_x;
    f2_eol       <= f1_eol;
    f2_argb      <= f1_argb;
    f2_depth     <= f1_depth;
    f2_bg_valid  <= f1_bg_valid;
    f2_last_tile <= f1_last_tile;
    f2_high_tile <= f1_high_tile;
    f2_alpha1    <= alpha1;
    f2_alpha2    <= alpha2;
    f2_width     <= f1_width;
    f2_offset    <= product;
  end

  // ==========================================================================
  // D0 to D2 : carried alongside the disparity of each view
  // ==========================================================================
  logic             d0_eol;
  logic [1:0][31:0] d0_argb;
  logic [1:0][15:0] d0_depth;
  logic             d0_bg_valid;
  logic [3:0]       d0_last_tile;
  logic [3:0]       d0_high_tile;
  logic [11:0]      d0_width;

  always_ff @(posedge stage_clk[3]) begin
    d0_x         <= f2_x;
    d0_eol       <= f2_eol;
    d0_argb      <= f2_argb;
    d0_depth     <= f2_depth;
    d0_bg_valid  <= f2_bg_valid;
    d0_last_tile <= f2_last_tile;
    d0_high_tile <= f2_high_tile;
    d0_alpha1    <= f2_alpha1;
    d0_alpha2    <= f2_alpha2;
    d0_width     <= f2_width;
  end

  logic [11:0]      d1_x;
  logic             d1_eol;
  logic [1:0][31:0] d1_argb;
  logic [1:0][15:0] d1_depth;
  logic [3:0]       d1_high_tile;
  logic [1:0][7:0]  d1_alpha1;
  logic [1:0][7:0]  d1_alpha2;

  always_ff @(posedge stage_clk[4]) begin
    d1_x         <= d0_x;
    d1_eol       <= d0_eol;
    d1_argb      <= d0_argb;
    d1_depth     <= d0_depth;
    d1_bg_valid  <= d0_bg_valid;
    d1_last_tile <= d0_last_tile;
    d1_high_tile <= d0_high_tile;
    d1_alpha1    <= d0_alpha1;
    d1_alpha2    <= d0_alpha2;
    d1_width     <= d0_width;
  end

  logic [11:0]      d2_x;
  logic [1:0][31:0] d2_argb;
  logic [1:0][15:0] d2_depth;

  always_ff @(posedge stage_clk[5]) begin
    d2_x         <= d1_x;
    d2_eol       <= d1_eol;
    d2_argb      <= d1_argb;
    d2_depth     <= d1_depth;
    d2_last_tile <= d1_last_tile;
    d2_high_tile <= d1_high_tile;
    d2_alpha1    <= d1_alpha1;
    d2_alpha2    <= d1_alpha2;
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================
  logic issue_clk;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_x     <= d2_x;
    issue_eol   <= d2_eol;
    issue_argb  <= d2_argb;
    issue_depth <= d2_depth;
  end

endmodule
