// ============================================================================
// disparity.sv : disparity, destination, coverage and blend shares
// ============================================================================

module disparity #(
  parameter int VIEW = 0
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [1:0]            slice_id,
  input  logic [2:0]            load,

  input  logic [1:0][24:0]      offset,
  input  logic [11:0]           x,
  input  logic [11:0]           width,
  input  logic [3:0]            last_tile,
  input  logic                  bg_valid,
  input  logic [1:0][7:0]       alpha1,
  input  logic [1:0][7:0]       alpha2,

  output logic [1:0][1:0]       op_valid,
  output logic [1:0][1:0][7:0]  op_pixel,
  output logic [1:0][1:0]       op_second,
  output logic [1:0][3:0]       fraction,
  output logic [1:0][7:0]       share1,
  output logic [1:0][7:0]       share2
);

  // Stage registers D0, D1 and D2 load as the position enters them.
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ==========================================================================
  // D0 : offset times view factor, in sixteenths of a pixel
  // ==========================================================================
  // The view factor k = 2g - 7 with g = 2 slice_id + VIEW is odd, with bits
  // {~slice_id[1], slice_id[0], VIEW, 1}. Its sign bit weighs -8.
  logic [1:0][19:0] shift;

  for (genvar l = 0; l < 2; l++) begin : g_offset
    logic [1:0]       layer_id;
    logic [27:0]      extended;
    logic [4:0][27:0] rows;
    logic [27:0]      scaled_sum;
    logic [27:0]      scaled_carry;
    logic [27:0]      scaled;

    // A copy of the static slice number for each layer keeps its fan-out
    // local to the rows, since one register for every view and layer took
    // three buffer levels.
    (* keep *)
    always_ff @(posedge clk) begin
      layer_id <= slice_id;
    end

    assign extended = 28'(signed'(offset[l]));
    assign rows[0]  = extended;
    assign rows[1]  = (VIEW != 0) ? (extended << 1) : 28'd0;
    assign rows[2]  = (extended << 2) & {28{layer_id[0]}};
    assign rows[3]  = ~(extended << 3) & {28{~layer_id[1]}};
    assign rows[4]  = {27'd0, ~layer_id[1]};

    bank_csa #(
      .ROWS  (5),
      .WIDTH (28)
    ) u_csa (
      .rows  (rows),
      .sum   (scaled_sum),
      .carry (scaled_carry)
    );

    bank_add #(
      .WIDTH (28)
    ) u_add (
      .first    (scaled_sum),
      .second   (scaled_carry),
      .carry_in (1'b0),
      .sum      (scaled)
    );

    assign shift[l] = scaled[27:8];
  end

  logic [1:0][19:0] d0_shift;

  always_ff @(posedge stage_clk[0]) begin
    d0_shift <= shift;
  end

  // ==========================================================================
  // D1 : saturation, destination pixel and fraction
  // ==========================================================================
  logic [1:0][9:0]  limited;
  logic [1:0][13:0] left_pixel;
  logic [1:0][3:0]  left_fraction;
  logic [1:0][11:0] fraction_product1;
  logic [1:0][11:0] fraction_product2;

  // d16 saturates at +-511. The pixel part of 16 x + d16 is x plus the
  // whole pixels of d16, and the fraction is its low four bits.
  for (genvar l = 0; l < 2; l++) begin : g_d0_layer
    logic        negative;
    logic        above;
    logic        below;

    assign negative = d0_shift[l][19];
    assign above    = ~negative & (d0_shift[l][18:9] != 10'h000);
    assign below    = negative & ((d0_shift[l][18:9] != 10'h3FF) | (d0_shift[l][8:0] == 9'h000));

    always_comb begin
      if (above) begin
        limited[l] = 10'h1FF;
      end else if (below) begin
        limited[l] = 10'h201;
      end else begin
        limited[l] = d0_shift[l][9:0];
      end
    end

    bank_add #(
      .WIDTH (14)
    ) u_pixel (
      .first    ({2'b00, x}),
      .second   (14'(signed'(limited[l][9:4]))),
      .carry_in (1'b0),
      .sum      (left_pixel[l])
    );

    assign left_fraction[l] = limited[l][3:0];

    // Fraction times each factor alpha
    bank_multiply #(
      .WIDTH_A (8),
      .WIDTH_B (4)
    ) u_product1 (
      .multiplicand (alpha1[l]),
      .multiplier   (left_fraction[l]),
      .product      (fraction_product1[l])
    );

    bank_multiply #(
      .WIDTH_A (8),
      .WIDTH_B (4)
    ) u_product2 (
      .multiplicand (alpha2[l]),
      .multiplier   (left_fraction[l]),
      .product      (fraction_product2[l])
    );
  end

  logic [1:0][13:0] d1_pixel;
  logic [1:0][3:0]  d1_fraction;
  logic [1:0][11:0] d1_product1;
  logic [1:0][11:0] d1_product2;

  always_ff @(posedge stage_clk[1]) begin
    d1_pixel    <= left_pixel;
    d1_fraction <= left_fraction;
    d1_product1 <= fraction_product1;
    d1_product2 <= fraction_product2;
  end

  // ==========================================================================
  // D2 : operation range, bank assignment, blend shares
  // ==========================================================================
  // An operation lies in [0, WIDTH - 1] and in a tile of its line. The
  // background splat is dropped when its left pixel is within one of the
  // foreground's.
  logic [1:0][13:0]     next_pixel;
  logic [1:0][1:0]      in_range;
  logic [13:0]          pixel_gap;
  logic                 overlap;
  logic [1:0]           layer_on;
  logic [1:0][1:0]      bank_valid;
  logic [1:0][1:0][7:0] bank_pixel;
  logic [1:0][1:0]      bank_second;
  logic [1:0][7:0]      weight_share1;
  logic [1:0][7:0]      weight_share2;

  assign pixel_gap = d1_pixel[0] - d1_pixel[1];
  assign overlap   = (pixel_gap == 14'd0) | (pixel_gap == 14'd1) | (pixel_gap == 14'h3FFF);
  assign layer_on  = {bg_valid & ~overlap, 1'b1};

  for (genvar l = 0; l < 2; l++) begin : g_d1_layer
    assign next_pixel[l] = d1_pixel[l] + 14'd1;

    assign in_range[l][0] = (d1_pixel[l][13:12] == 2'b00)
                          & (d1_pixel[l][11:0] < width)
                          & (d1_pixel[l][11:8] <= last_tile);
    assign in_range[l][1] = (d1_fraction[l] != 4'd0)
                          & (next_pixel[l][13:12] == 2'b00)
                          & (next_pixel[l][11:0] < width)
                          & (next_pixel[l][11:8] <= last_tile);

    // The left pixel goes to the bank of its parity, the right to the other.
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic right;

      assign right             = d1_pixel[l][0] != 1'(b);
      assign bank_second[l][b] = right;
      assign bank_valid[l][b]  = layer_on[l] & (right ? in_range[l][1] : in_range[l][0]);
      assign bank_pixel[l][b]  = right ? next_pixel[l][8:1] : d1_pixel[l][8:1];
    end

    // Shares of the right pixel, 16 f a / 255
    bank_quotient u_share1 (
      .product  ({d1_product1[l], 4'b0000}),
      .quotient (weight_share1[l])
    );

    bank_quotient u_share2 (
      .product  ({d1_product2[l], 4'b0000}),
      .quotient (weight_share2[l])
    );
  end

  always_ff @(posedge stage_clk[2]) begin
    op_valid  <= bank_valid;
    op_pixel  <= bank_pixel;
    op_second <= bank_second;
    fraction  <= d1_fraction;
    share1    <= weight_share1;
    share2    <= weight_share2;
  end

endmodule
