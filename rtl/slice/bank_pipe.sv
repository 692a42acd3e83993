// ============================================================================
// bank_pipe.sv : tile read-modify-write pipeline with forwarding
// ============================================================================

module bank_pipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              op_valid,
  input  logic              op_buffer,
  input  logic [6:0]        op_word,
  input  logic [15:0]       op_depth,
  input  logic [7:0]        op_cover,
  input  logic [7:0]        op_factor1,
  input  logic [7:0]        op_factor2,
  input  logic [31:0]       op_argb,

  output logic [1:0]        ram_rd_en,
  output logic [6:0]        ram_rd_addr,
  input  logic [1:0][63:0]  ram_rd_data,
  output logic [1:0]        ram_wr_en,
  output logic [6:0]        ram_wr_addr,
  output logic [63:0]       ram_wr_data
);

  // ==========================================================================
  // Stage valid chain
  // ==========================================================================
  // Operation keys {buffer, word} of stages P0 to P5, valid bits up to P7.
  // History P6 to P8 holds data only, since the select never points at an
  // empty entry.
  logic [7:0]       valid;
  logic [5:2][7:0]  key;
  logic [7:0]       p0_key;
  logic [7:0]       p1_key;
  logic [7:0]       p2_key;
  logic [7:0]       p3_key;
  logic [7:0]       p4_key;
  logic [7:0]       p5_key;

  assign key = {p5_key, p4_key, p3_key, p2_key};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], op_valid};
    end
  end

  // ==========================================================================
  // P0 : read address, forwarding compare
  // ==========================================================================
  logic        p0_clk;
  logic [15:0] p0_depth;
  logic [7:0]  p0_cover;
  logic [7:0]  p0_factor1;
  logic [7:0]  p0_factor2;
  logic [31:0] p0_argb;

  clock_gate u_gate_p0 (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_key     <= {op_buffer, op_word};
    p0_depth   <= op_depth;
    p0_cover   <= op_cover;
    p0_factor1 <= op_factor1;
    p0_factor2 <= op_factor2;
    p0_argb    <= op_argb;
  end

  assign ram_rd_en   = {valid[0] & p0_key[7], valid[0] & ~p0_key[7]};
  assign ram_rd_addr = p0_key[6:0];

  // Operations issued two to five cycles earlier sit in P2 to P5. The most
  // recent match wins; none selects the macro word.
  logic [5:2] match;
  logic [4:0] p0_select;

  for (genvar s = 2; s <= 5; s++) begin : g_match
    assign match[s] = valid[s] & (key[s] == p0_key);
  end

  assign p0_select[1] = match[2];
  assign p0_select[2] = match[3] & ~match[2];
  assign p0_select[3] = match[4] & ~match[3] & ~match[2];
  assign p0_select[4] = match[5] & ~match[4] & ~match[3] & ~match[2];
  assign p0_select[0] = ~|match;

  // ==========================================================================
  // P1 : depth and coverage select, depth compare
  // ==========================================================================
  logic        p1_clk;
  logic [4:0]  p1_select;
  logic [15:0] p1_depth;
  logic [7:0]  p1_cover;
  logic [7:0]  p1_factor1;
  logic [7:0]  p1_factor2;
  logic [31:0] p1_argb;

  clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_key     <= p0_key;
    p1_select  <= p0_select;
    p1_depth   <= p0_depth;
    p1_cover   <= p0_cover;
    p1_factor1 <= p0_factor1;
    p1_factor2 <= p0_factor2;
    p1_argb    <= p0_argb;
  end

  // Results of P3 to P6, each final in depth and coverage
  logic [4:1][15:0] forward_depth;
  logic [4:1][7:0]  forward_cover;
  logic [15:0]      chosen_depth;
  logic [7:0]       chosen_cover;

  always_comb begin
    chosen_depth = '0;
    chosen_cover = '0;
    for (int e = 1; e <= 4; e++) begin
      chosen_depth |= forward_depth[e] & {16{p1_select[e]}};
      chosen_cover |= forward_cover[e] & {8{p1_select[e]}};
    end
  end

  // The macro data arrives late, so the compare runs on both buffers and on
  // the forwarded depth in parallel and the select comes last.
  logic [15:0] ram_depth_a;
  logic [15:0] ram_depth_b;
  logic        near_a;
  logic        near_b;
  logic        near_forward;
  logic        near;
  logic [15:0] old_depth;
  logic [7:0]  old_cover;
  logic [31:0] old_argb;

  assign ram_depth_a = ram_rd_data[0][47:32];
  assign ram_depth_b = ram_rd_data[1][47:32];

  // zs < Z exactly when zs + ~Z + 1 carries nothing out of 16 bits.
  logic [2:0]       no_borrow;
  logic [2:0][15:0] compared_depth;

  assign compared_depth = {chosen_depth, ram_depth_b, ram_depth_a};

  for (genvar c = 0; c < 3; c++) begin : g_compare
    logic [16:0] difference;

    bank_add #(
      .WIDTH (17)
    ) u_compare (
      .first    ({1'b0, p1_depth}),
      .second   ({1'b0, ~compared_depth[c]}),
      .carry_in (1'b1),
      .sum      (difference)
    );

    assign no_borrow[c] = difference[16];
  end

  assign near_a       = ~no_borrow[0];
  assign near_b       = ~no_borrow[1];
  assign near_forward = ~no_borrow[2];

  always_comb begin
    if (!p1_select[0]) begin
      near      = near_forward;
      old_depth = chosen_depth;
      old_cover = chosen_cover;
    end else if (p1_key[7]) begin
      near      = near_b;
      old_depth = ram_depth_b;
      old_cover = ram_rd_data[1][55:48];
    end else begin
      near      = near_a;
      old_depth = ram_depth_a;
      old_cover = ram_rd_data[0][55:48];
    end
  end

  assign old_argb = p1_key[7] ? ram_rd_data[1][31:0] : ram_rd_data[0][31:0];

  // ==========================================================================
  // P2 : far factor, coverage, blend factor select
  // ==========================================================================
  logic        p2_clk;
  logic [4:0]  p2_select;
  logic        p2_near;
  logic [15:0] p2_old_depth;
  logic [7:0]  p2_old_cover;
  logic [31:0] p2_old_argb;
  logic [15:0] p2_depth;
  logic [7:0]  p2_cover;
  logic [7:0]  p2_factor1;
  logic [7:0]  p2_factor2;
  logic [31:0] p2_argb;

  clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_key       <= p1_key;
    p2_select    <= p1_select;
    p2_near      <= near;
    p2_old_depth <= old_depth;
    p2_old_cover <= old_cover;
    p2_old_argb  <= old_argb;
    p2_depth     <= p1_depth;
    p2_cover     <= p1_cover;
    p2_factor1   <= p1_factor1;
    p2_factor2   <= p1_factor2;
    p2_argb      <= p1_argb;
  end

  // u = F1 (255 - K) / 255 and K' = 255 - (255 - w)(255 - K) / 255, the
  // second equal to K + w (255 - K) / 255 because no quotient is a half.
  logic [7:0] open_cover;
  logic [7:0] far_factor;
  logic [7:0] cover_rest;
  logic [7:0] new_cover;
  logic [7:0] blend1;
  logic [7:0] blend2;
  logic [15:0] new_depth;

  assign open_cover = ~p2_old_cover;

  bank_scale u_far (
    .multiplicand (p2_factor1),
    .multiplier   (open_cover),
    .quotient     (far_factor)
  );

  bank_scale u_cover (
    .multiplicand (~p2_cover),
    .multiplier   (open_cover),
    .quotient     (cover_rest)
  );

  assign new_cover = ~cover_rest;
  assign blend1    = p2_near ? p2_factor1 : far_factor;
  assign blend2    = p2_near ? p2_factor2 : 8'hFF;
  assign new_depth = p2_near ? p2_depth : p2_old_depth;

  // ==========================================================================
  // P3 : colour operand select, products in carry-save form
  // ==========================================================================
  logic        p3_clk;
  logic [4:0]  p3_select;
  logic [7:0]  p3_blend1;
  logic [7:0]  p3_blend2;
  logic [15:0] p3_depth;
  logic [7:0]  p3_cover;
  logic [31:0] p3_old_argb;
  logic [31:0] p3_argb;

  clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_key      <= p2_key;
    p3_select   <= p2_select;
    p3_blend1   <= blend1;
    p3_blend2   <= blend2;
    p3_depth    <= new_depth;
    p3_cover    <= new_cover;
    p3_old_argb <= p2_old_argb;
    p3_argb     <= p2_argb;
  end

  // History entries 0 to 3 are the results of P5 to P8.
  logic [4:1][31:0] history_argb;
  logic [31:0]      operand_argb;

  always_comb begin
    operand_argb = p3_old_argb & {32{p3_select[0]}};
    for (int e = 1; e <= 4; e++) begin
      operand_argb |= history_argb[e] & {32{p3_select[e]}};
    end
  end

  // Per channel, G1 S + G2 C + 128 as two rows. Alpha takes S = 255.
  logic [3:0][17:0] product_sum;
  logic [3:0][17:0] product_carry;

  for (genvar ch = 0; ch < 4; ch++) begin : g_product
    logic [7:0]        source;
    logic [7:0]        target;
    logic [16:0][17:0] rows;

    assign source = (ch == 3) ? 8'hFF : p3_argb[8*ch +: 8];
    assign target = operand_argb[8*ch +: 8];

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign rows[i]     = 18'(p3_blend1 & {8{source[i]}}) << i;
      assign rows[8 + i] = 18'(p3_blend2 & {8{target[i]}}) << i;
    end
    assign rows[16] = 18'd128;

    bank_csa #(
      .ROWS  (17),
      .WIDTH (18)
    ) u_csa (
      .rows  (rows),
      .sum   (product_sum[ch]),
      .carry (product_carry[ch])
    );
  end

  // ==========================================================================
  // P4 : sum, scaling by 1/255, clamp
  // ==========================================================================
  logic             p4_clk;
  logic [15:0]      p4_depth;
  logic [7:0]       p4_cover;
  logic [3:0][17:0] p4_sum;
  logic [3:0][17:0] p4_carry;

  clock_gate u_gate_p4 (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_key   <= p3_key;
    p4_depth <= p3_depth;
    p4_cover <= p3_cover;
    p4_sum   <= product_sum;
    p4_carry <= product_carry;
  end

  // With m = n + 128 in two rows, floor(257 m / 65536) is n / 255 rounded
  // half up. Rows of m and of 256 m are reduced before the one carry chain.
  logic [31:0] new_argb;

  for (genvar ch = 0; ch < 4; ch++) begin : g_scale
    logic [3:0][25:0] rows;
    logic [25:0]      scaled_sum;
    logic [25:0]      scaled_carry;
    logic [25:0]      total;

    assign rows[0] = 26'(p4_sum[ch]);
    assign rows[1] = 26'(p4_carry[ch]);
    assign rows[2] = 26'(p4_sum[ch]) << 8;
    assign rows[3] = 26'(p4_carry[ch]) << 8;

    bank_csa #(
      .ROWS  (4),
      .WIDTH (26)
    ) u_csa (
      .rows  (rows),
      .sum   (scaled_sum),
      .carry (scaled_carry)
    );

    bank_add #(
      .WIDTH (26)
    ) u_add (
      .first    (scaled_sum),
      .second   (scaled_carry),
      .carry_in (1'b0),
      .sum      (total)
    );

    assign new_argb[8*ch +: 8] = (total[25:24] != 2'b00) ? 8'hFF : total[23:16];
  end

  // ==========================================================================
  // P5 : write-back, history entry 0
  // ==========================================================================
  logic        p5_clk;
  logic [31:0] p5_argb;
  logic [15:0] p5_depth;
  logic [7:0]  p5_cover;

  clock_gate u_gate_p5 (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    p5_key   <= p4_key;
    p5_argb  <= new_argb;
    p5_depth <= p4_depth;
    p5_cover <= p4_cover;
  end

  assign ram_wr_en   = {valid[5] & p5_key[7], valid[5] & ~p5_key[7]};
  assign ram_wr_addr = p5_key[6:0];
  assign ram_wr_data = {8'h00, p5_cover, p5_depth, p5_argb};

  // ==========================================================================
  // History entries 1 to 3
  // ==========================================================================
  logic        p6_clk;
  logic        p7_clk;
  logic        p8_clk;
  logic [31:0] p6_argb;
  logic [15:0] p6_depth;
  logic [7:0]  p6_cover;
  logic [31:0] p7_argb;
  logic [31:0] p8_argb;

  clock_gate u_gate_p6 (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  clock_gate u_gate_p7 (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  clock_gate u_gate_p8 (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (p8_clk)
  );

  always_ff @(posedge p6_clk) begin
    p6_argb  <= p5_argb;
    p6_depth <= p5_depth;
    p6_cover <= p5_cover;
  end

  always_ff @(posedge p7_clk) begin
    p7_argb <= p6_argb;
  end

  always_ff @(posedge p8_clk) begin
    p8_argb <= p7_argb;
  end

  // An operation issued k cycles before gives depth and coverage from stage
  // P(k+1) and colour from stage P(k+3).
  assign forward_depth = {p6_depth, p5_depth, p4_depth, p3_depth};
  assign forward_cover = {p6_cover, p5_cover, p4_cover, p3_cover};
  assign history_argb  = {p8_argb, p7_argb, p6_argb, p5_argb};

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The schedule keeps operations on one word at least two cycles apart.
  a_word_distance : assert property (@(posedge clk) disable iff (!rst_n)
    !(valid[0] && valid[1] && p0_key == p1_key))
    else $error("bank_pipe: one word issued in consecutive cycles");

  // A reset within the last five cycles flushes the operations in flight.
  a_write_back : assert property (@(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5))
    || (valid[5] == $past(valid[0], 5) && (!valid[5] || p5_key == $past(p0_key, 5))))
    else $error("bank_pipe: write-back not five cycles after issue");

endmodule
