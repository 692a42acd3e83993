// ============================================================================
// bank_scale.sv : 8x8 product scaled by 1/255, rounded
// ============================================================================

// The quotient is floor(257 (a b + 128) / 65536), which is a b / 255 rounded
// half up. Row i of a b and its copy shifted by eight do not overlap, so
// they form one row of 257 a b.
module bank_scale (
  input  logic [7:0] multiplicand,
  input  logic [7:0] multiplier,
  output logic [7:0] quotient
);

  logic [8:0][23:0] rows;
  logic [23:0]      sum;
  logic [23:0]      carry;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [7:0] partial;

    assign partial = multiplicand & {8{multiplier[i]}};
    assign rows[i] = 24'({partial, partial}) << i;
  end
  assign rows[8] = 24'd32896;

  bank_csa #(
    .ROWS  (9),
    .WIDTH (24)
  ) u_csa (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [23:0] total;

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
