// ============================================================================
// bank_quotient.sv : product divided by 255, rounded half up
// ============================================================================

// floor(257 (p + 128) / 65536) equals p / 255 rounded half up for p up to
// 255 x 255.
module bank_quotient (
  input  logic [15:0] product,
  output logic [7:0]  quotient
);

  logic [2:0][23:0] rows;
  logic [23:0]      sum;
  logic [23:0]      carry;
  logic [23:0]      total;

  assign rows[0] = 24'(product);
  assign rows[1] = 24'(product) << 8;
  assign rows[2] = 24'd32896;

  bank_csa #(
    .ROWS  (3),
    .WIDTH (24)
  ) u_csa (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  bank_add #(
    .WIDTH (24)
  ) u_add (
    .first    (sum),
    .second   (carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign quotient = total[23:16];

endmodule
